=================================
Bloedite-SSM power grid and bumps
=================================

The cluster ``ssm_cluster`` is fed from bumps on a 40 um pitch over its whole area, VDD and
VSS alternating in a checkerboard. Each bump lands on two M9 straps of its own net, M8 and
M9 spread the current over the cluster, and M7 drops it onto the M6 power pins of the eight
tiles and onto the lower grid of the top's own cells. A tile has its own grid from M1 to M6.
The supply is 0.7 V. Sizes were counted on the routed layouts of release 1.1 (run
r15-build-1), as the grid steps ``flow/ssm_tile/pdn.tcl`` and ``flow/ssm_cluster/pdn.tcl``
build them. The power and IR figures are those of release 1.1. Sign-off ran on
the tile of r15-build-1 (run signoff-tile-13) and on the cluster of r16-build-1 (run
signoff-cluster-17), which adds one port buffer to the cluster of r15-build-1. The project's
top IR analysis ran on the same layouts (run top-ir-6). Release 1.0's figures (runs
signoff-tile-10, signoff-cluster-15 and top-ir-5, on a 118.80 um tile and a 570.24 x
293.76 um cluster with the same grid steps) are given where they explain a difference. The
reasons for the sizes are given in *Bloedite-SSM specification*, section Power grid.

Grid
----

Straps of the two nets run side by side as pairs, except on M9. Widths, spacings and pitches
are in um, and the pitch is that of a pair (of a group on M9). Metal is the share of the
layer's width that both nets' straps cover. Tracks is the share of the layer's routing
tracks that a signal wire of minimum width cannot use, which counts the kit's spacing to a
wide wire (0.072 um on M5 to M7, 1.0 um on M8 and M9) on both sides of each pair. Straps
are counted on the routed DEF of each level.

Tile (r15-build-1):

.. list-table::
   :header-rows: 1
   :widths: 10 12 9 9 8 11 9 9 23

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch
     - Straps a net
     - Metal
     - Tracks
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - 200, 201
     -
     -
     - cell rails on every row boundary
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 20
     - 4.4%
     - 8.9%
     - over the core
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 20
     - 10.7%
     - 15.7%
     - the tile's power pins

Top (r15-build-1):

.. list-table::
   :header-rows: 1
   :widths: 10 12 9 9 8 11 9 9 23

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch
     - Straps a net
     - Metal
     - Tracks
     - Use
   * - M1 to M6
     -
     -
     -
     -
     -
     -
     -
     - as in the tile, over the strips and channels
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 10.008
     - 53
     - 10.9%
     - 18.1%
     - over tiles and strips alike
   * - M8
     - horizontal
     - 2.0
     - 1.0
     - 6.0
     - 45 VDD, 46 VSS
     - 66.7%
     - 100%
     - along the bump rows
   * - M9
     - vertical
     - 2.0
     - 2.2
     - 40
     - 26
     - 20.0%
     - 41.6%
     - a group of four straps (VSS, VDD, VSS, VDD) under each bump column

In the tile, M5 and M6 cover the core, and the cluster has the same M1 to M6 grid over its
strips and channels for its own cells. The M7 pitch is 10.008 um, a twelfth of the
120.096 um tile pitch, so every tile instance meets the same M7 pattern. The M7 pair stands
over the middle of each tile (VSS 0.58 um west of it and VDD 0.51 um east, on the
manufacturing grid). M8 leaves no signal track, and M7 is the top's highest signal layer.
The M9 groups are 14.6 um wide, centred under the bump columns, and run over the cluster's
height, the VSS straps from 2.16 um to 274.16 um and the VDD straps from 5.16 um to 271.16 um.

Vias
~~~~

Every crossing of two straps of one net is joined by a via array. The arrays of V6 and V8 are
set in the grid steps with the cut pitch given below, because the generator's default arrays
broke the kit's cut spacing there.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 16 40

   * - Via
     - Cuts (nm)
     - Cut pitch (nm)
     - Array
     - Where
   * - V1
     - 18 x 18
     - 36
     - one row along the rail
     - M1 to M2 rails, both levels
   * - V2, V3, V4
     - 18 x 18, 18 x 24, 24 x 24
     - 36, 52, 58
     - 3, 2 and 2 cuts
     - a stack from each M2 rail to each M5 strap, both levels
   * - V5
     - 24 x 288
     - 58
     - 1 x 2
     - M5 to M6, both levels
   * - V6
     - 32 x 32
     - 78
     - 4 x 7
     - M6 to M7, at the top's own M6 and at the tiles' M6 pins
   * - V7
     - 32 x 32
     - 78
     - 26 x 7
     - M7 to M8
   * - V8
     - 40 x 40
     - 114
     - 17 x 18
     - M8 to M9

Tile power pins
~~~~~~~~~~~~~~~

The tile's power pins are its M6 straps, 20 of each net, each 0.288 um tall and 108.00 um
long (x = 1.08 um to 109.08 um in the tile). The pairs repeat every 5.4 um with VSS 0.384 um
below VDD, and the lowest VDD pin lies at y = 1.977 um. Every M7 strap of the cluster that
crosses a tile meets each pin of its net through a V6 array. Eleven M7 straps of each net
cross every tile, so each tile has 220 V6 arrays a net on its pins (counted on the routed DEF
of r15-build-1).

The top's own M6 pairs stop at the tile edges and run only over the strips and channels, so
none of them crosses a tile or takes a track of the tiles' band for the state buses
(*Bloedite-SSM specification*, section State bus band). This was counted on the routed DEF
of r15-build-1.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Arrays
     - Tile (r15-build-1)
     - Top (r15-build-1)
   * - V1
     - 401
     - 4,337
   * - V2 to V4 stacks
     - 8,020
     - 30,835
   * - V5
     - 800
     - 3,126
   * - V6
     -
     - 5,230, of which 3,520 on tile pins
   * - V7
     -
     - 4,823
   * - V8
     -
     - 2,366

Bumps
-----

The bumps stand on a 40 um grid centred on the cluster's 535.68 x 276.48 um outline: 13
columns from x = 27.84 um and 6 rows from y = 38.24 um, 78 bumps in all. Column 0 is the
west edge and row 0 the south edge. A bump is VDD where its column plus its row is even, so
there are 39 of each net. Each bump lands on the two M9 straps of its net in the group under
its column, within a landing 14.6 um wide and 12 um tall. The IR analyses take three points
6 um apart along each of those two straps, at the bump's height and 6 um above and below it,
as the bump's feed points: six a bump and 234 a rail (run r15-build-1). The grid step writes
them to ``build/ssm_cluster/floorplan/bumps.toml``, and ``scripts/bump_sources.tcl`` copies
them into the cluster's sign-off configuration, where both IR analyses of the top read them
(234 points a rail in signoff-cluster-17 and top-ir-6). Release 1.0 had 98 bumps and 294
feed points a rail.

The table below is the output of ``make bump-table`` (``scripts/bump_table.py``) on the grid
step's feed points and the M9 straps of the routed DEF of r15-build-1. The script places each
feed point on the M9 strap under it and fails where a point lies on no strap or on a strap of
the other net. Positions are the bump centres and the strap centres, in um from the cluster's
lower left corner.

======  ===  ========  ========  ===  =================
column  row  x (um)    y (um)    net  M9 straps x (um)
======  ===  ========  ========  ===  =================
0       0    27.84     38.24     VDD  25.74, 34.14
1       0    67.84     38.24     VSS  61.54, 69.94
2       0    107.84    38.24     VDD  105.74, 114.14
3       0    147.84    38.24     VSS  141.54, 149.94
4       0    187.84    38.24     VDD  185.74, 194.14
5       0    227.84    38.24     VSS  221.54, 229.94
6       0    267.84    38.24     VDD  265.74, 274.14
7       0    307.84    38.24     VSS  301.54, 309.94
8       0    347.84    38.24     VDD  345.74, 354.14
9       0    387.84    38.24     VSS  381.54, 389.94
10      0    427.84    38.24     VDD  425.74, 434.14
11      0    467.84    38.24     VSS  461.54, 469.94
12      0    507.84    38.24     VDD  505.74, 514.14
0       1    27.84     78.24     VSS  21.54, 29.94
1       1    67.84     78.24     VDD  65.74, 74.14
2       1    107.84    78.24     VSS  101.54, 109.94
3       1    147.84    78.24     VDD  145.74, 154.14
4       1    187.84    78.24     VSS  181.54, 189.94
5       1    227.84    78.24     VDD  225.74, 234.14
6       1    267.84    78.24     VSS  261.54, 269.94
7       1    307.84    78.24     VDD  305.74, 314.14
8       1    347.84    78.24     VSS  341.54, 349.94
9       1    387.84    78.24     VDD  385.74, 394.14
10      1    427.84    78.24     VSS  421.54, 429.94
11      1    467.84    78.24     VDD  465.74, 474.14
12      1    507.84    78.24     VSS  501.54, 509.94
0       2    27.84     118.24    VDD  25.74, 34.14
1       2    67.84     118.24    VSS  61.54, 69.94
2       2    107.84    118.24    VDD  105.74, 114.14
3       2    147.84    118.24    VSS  141.54, 149.94
4       2    187.84    118.24    VDD  185.74, 194.14
5       2    227.84    118.24    VSS  221.54, 229.94
6       2    267.84    118.24    VDD  265.74, 274.14
7       2    307.84    118.24    VSS  301.54, 309.94
8       2    347.84    118.24    VDD  345.74, 354.14
9       2    387.84    118.24    VSS  381.54, 389.94
10      2    427.84    118.24    VDD  425.74, 434.14
11      2    467.84    118.24    VSS  461.54, 469.94
12      2    507.84    118.24    VDD  505.74, 514.14
0       3    27.84     158.24    VSS  21.54, 29.94
1       3    67.84     158.24    VDD  65.74, 74.14
2       3    107.84    158.24    VSS  101.54, 109.94
3       3    147.84    158.24    VDD  145.74, 154.14
4       3    187.84    158.24    VSS  181.54, 189.94
5       3    227.84    158.24    VDD  225.74, 234.14
6       3    267.84    158.24    VSS  261.54, 269.94
7       3    307.84    158.24    VDD  305.74, 314.14
8       3    347.84    158.24    VSS  341.54, 349.94
9       3    387.84    158.24    VDD  385.74, 394.14
10      3    427.84    158.24    VSS  421.54, 429.94
11      3    467.84    158.24    VDD  465.74, 474.14
12      3    507.84    158.24    VSS  501.54, 509.94
0       4    27.84     198.24    VDD  25.74, 34.14
1       4    67.84     198.24    VSS  61.54, 69.94
2       4    107.84    198.24    VDD  105.74, 114.14
3       4    147.84    198.24    VSS  141.54, 149.94
4       4    187.84    198.24    VDD  185.74, 194.14
5       4    227.84    198.24    VSS  221.54, 229.94
6       4    267.84    198.24    VDD  265.74, 274.14
7       4    307.84    198.24    VSS  301.54, 309.94
8       4    347.84    198.24    VDD  345.74, 354.14
9       4    387.84    198.24    VSS  381.54, 389.94
10      4    427.84    198.24    VDD  425.74, 434.14
11      4    467.84    198.24    VSS  461.54, 469.94
12      4    507.84    198.24    VDD  505.74, 514.14
0       5    27.84     238.24    VSS  21.54, 29.94
1       5    67.84     238.24    VDD  65.74, 74.14
2       5    107.84    238.24    VSS  101.54, 109.94
3       5    147.84    238.24    VDD  145.74, 154.14
4       5    187.84    238.24    VSS  181.54, 189.94
5       5    227.84    238.24    VDD  225.74, 234.14
6       5    267.84    238.24    VSS  261.54, 269.94
7       5    307.84    238.24    VDD  305.74, 314.14
8       5    347.84    238.24    VSS  341.54, 349.94
9       5    387.84    238.24    VDD  385.74, 394.14
10      5    427.84    238.24    VSS  421.54, 429.94
11      5    467.84    238.24    VDD  465.74, 474.14
12      5    507.84    238.24    VSS  501.54, 509.94
======  ===  ========  ========  ===  =================

IR drop limit and its shares
----------------------------

Static IR drop must stay within 3% of the supply per rail at 1.25 times peak power. Drop is
linear in current, so that is 2.4% (16.8 mV) at peak power. The specification shares it
between the levels, since their drops add:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Share
     - At peak
     - At 1.25 x peak
     - In mV at peak
   * - tile, from its M6 pins down
     - 0.6%
     - 0.75%
     - 4.2
   * - top, from the bumps to the tile pins and the top's own cells
     - 1.8%
     - 2.25%
     - 12.6
   * - both
     - 2.4%
     - 3.0%
     - 16.8

Peak power
----------

Peak power is the power that sign-off's power check computes on the testbench's sustained
workload run (``+test=workload``), at the typical corner in functional mode, over the window
of that run in which the level draws most. The testbench prints the steady part of each phase,
from the first beat of the second group to the first beat of the last, taking the latest start
and the earliest end over the tiles, with every lane of every tile busy on random data. The
tile's window is the K = 4 phase (2,170.9 to 5,160 ns) and the cluster's the K = 1 phase
(142.6 to 1,637.1 ns), where the top's state buses carry four times as many beats. Both were
chosen on layouts built before release 1.0, where a tile drew 1.7% more at K = 4 and the
cluster 2.2% more at K = 1 (*Power window*). The other phase of each level has not been run on
release 1.1. The cluster's check counts each tile with the tile's own figure, so it adds the
tiles' K = 4 power to the top's K = 1 power (8 x 25.049 = 200.39 mW of the cluster's 232.45 mW
in signoff-cluster-17).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Peak
     - 1.25 x peak
     - Run
   * - tile, K = 4 window
     - 25.05 mW
     - 31.31 mW
     - signoff-tile-13
   * - cluster, with eight tiles, K = 1 window
     - 232.45 mW
     - 290.56 mW
     - signoff-cluster-17
   * - the top's own cells (cluster less 8 x 25.049 mW)
     - 32.06 mW
     - 40.07 mW
     - signoff-cluster-17

Release 1.0 drew 36.26 mW a tile and 324.83 mW in the cluster (signoff-tile-10 and
signoff-cluster-15). Of the tile's 11.21 mW less, 7.56 mW is in its registers (16.05 against
8.49 mW) and 1.81 mW in its clock tree (5.45 against 3.64 mW). That is within the 7 to
10 mW estimated for gating the clock of the tile's enable registers (*Area recovery*,
section Attempt 1: register enables as clock gates). The top's own cells draw 32.06 mW
against 34.73 mW.

The activity comes from a simulation without cell delays, so glitch power is not counted.

IR drop
-------

Figures are the worst node of each rail, in percent of 0.7 V, at peak power. The figure at
1.25 times peak is 1.25 times the figure at peak.

Tile alone, from its M6 pins with ideal supplies over its 20 pin shapes of each net (run
signoff-tile-13):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Rail
     - Peak
     - 1.25 x peak
     - mV at peak
     - Share at peak
   * - VDD
     - 0.317
     - 0.396
     - 2.22
     - 0.6
   * - VSS
     - 0.318
     - 0.398
     - 2.23
     - 0.6

The worst nodes are the clock buffers ``clkbuf_leaf_0__09179_`` at (92.232, 86.13) on VDD and
``clkbuf_2_2__f__09179_`` at (75.114, 91.26) on VSS, in um from the tile's lower left corner.
Release 1.0's tile reached 0.346% and 0.371% (signoff-tile-10). The drop fell with the tile's
power (25.05 against 36.26 mW), with the same grid steps over a smaller core.

Top, from the bump feed points to the tile pins and the top's own cells, with each tile
drawing its sign-off power of 25.05 mW through its pins and the top's cells the workload's
power (run signoff-cluster-17):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Rail
     - Peak
     - 1.25 x peak
     - Worst node
     - Share at peak
   * - VDD
     - 0.914
     - 1.142
     - ``u_tile7``, 6.40 mV
     - 1.8
   * - VSS
     - 0.920
     - 1.150
     - ``u_tile5``, 6.44 mV
     - 1.8

With the tile's own drop added at 1.25 times peak, the worst of these is
1.25 x (0.920 + 0.318) = 1.55% on VSS, against 3%. Release 1.0 reached 1.141% on VDD at
``u_tile0`` and 1.131% on VSS at ``u_tile3`` (signoff-cluster-15), or 1.89% with the tile at
1.25 times peak. The cluster's power fell from 324.83 to 232.45 mW, and the feed points from
294 to 234 a rail.

The sign-off command gives only the worst node of each rail. The project's analysis,
``make top-ir`` (``scripts/top_ir.tcl``, run top-ir-6 on the layout of r16-build-1), feeds
the same 234 points a rail, lets each tile draw 25.05 mW, gives the top's own cells the
workload's activity over the cluster's window (section Activity of the top's cells), and
reports the worst node of the top's own cells and of each tile instance. The rows with the
tile add the tile's own drop of signoff-tile-13 (0.318%, its worse rail, on both rails) and
scale the sum to 1.25 times peak. The log of top-ir-6 was not kept. The figures below were
read from the voltage files that it wrote for each rail, with the analysis's own rule (the
worst node of each instance, and of all other cells for the top's own), and they agree with
the figures of top-ir-6 in the run table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Instance
     - VDD at the top
     - VDD with the tile, 1.25 x peak
     - VSS at the top
     - VSS with the tile, 1.25 x peak
   * - ``u_tile0``
     - 0.817
     - 1.420
     - 0.832
     - 1.438
   * - ``u_tile1``
     - 0.806
     - 1.406
     - 0.809
     - 1.409
   * - ``u_tile2``
     - 0.821
     - 1.424
     - 0.832
     - 1.438
   * - ``u_tile3``
     - 0.809
     - 1.409
     - 0.812
     - 1.413
   * - ``u_tile4``
     - 0.822
     - 1.426
     - 0.822
     - 1.426
   * - ``u_tile5``
     - 0.831
     - 1.436
     - 0.844
     - 1.453
   * - ``u_tile6``
     - 0.819
     - 1.421
     - 0.821
     - 1.424
   * - ``u_tile7``
     - 0.836
     - 1.443
     - 0.844
     - 1.452

The top's own cells reach 0.782% on VDD and 0.768% on VSS at peak (0.977% and 0.961% at 1.25
times peak). The worst nodes are two ``BUFx16f`` buffers of the clock trunk at about x = 276
to 281 um and y = 29 um, between the south strip and the lower row of tiles. The worst
instance is ``u_tile5`` on VSS, 0.844% at the top and 1.453% with the tile at 1.25 times peak,
with ``u_tile7`` within 0.001 points of it. Every instance meets the top's share of 1.8% and
the limit of 3%. The analysis reads the typical corner, the SPEF of the flow, and the M8 and
M9 sheet resistance of the extraction rules (8.4 and 8.9 mohm a square), which the platform
leaves out. At the nodes where sign-off finds its worst drop it reads 0.08 points lower,
0.836% against 0.914% at ``u_tile7`` on VDD and 0.844% against 0.920% at ``u_tile5`` on VSS.

The instances lie within 0.04 points of each other at the top, against 0.33 points in release
1.0 (top-ir-5, from 0.723% to 1.051%). Release 1.1's tile pitch of 120.096 by 118.800 um is
within 1.2 um of three bump pitches in each direction, so every instance meets the bumps at
nearly the same offset, with the nets exchanged from one tile to the next. Release 1.0's
worst instance was ``u_tile0`` on VDD, 1.051% at the top and 1.778% with the tile at 1.25
times peak, and its top's own cells reached 0.783% and 0.830%.

On release 1.0's layout, before run top-ir-5, the analysis gave the top's cells about 19 mW
(run top-ir-4, 0.584% and 0.566% at their worst node). The bump pins that it adds to the
supply nets dropped the parasitics that it had read, so the cells drew their power into pin
loads alone, at the timer's default activity. The analysis now reads the constraints and
parasitics after the bump pins, and fails where the timer's power of the top's cells after
the grid analysis differs by more than 1% from the power that it reports before. The tile
instances moved by at most 0.009 points, since the tiles drew 290.1 of the 327.1 mW.

Activity of the top's cells
---------------------------

``make activity`` runs the testbench's workload run (``+test=workload``) on the RTL, with the
cluster top in full and the tiles' ports dumped (``tb/ssm_cluster_activity.sv``), and
``scripts/activity_saif.py`` counts each bit's toggles and high time over the window that the
cluster's sign-off configuration names, 142.6 to 1,637.1 ns (the K = 1 phase, as printed by
the run). It writes them as a SAIF in the names of the final layout: each of the top's 4,316
registers on its QN pin, inverted, since synthesis names a register after its RTL bit; each
of the 2,879 ports; and each of the 470 pins of each tile. The analysis reads it with
``read_saif`` and fails where it annotates fewer than 99% of the top's registers. The SAIF
of top-ir-6 holds all 4,316 registers, 2,879 ports and 470 pins of each tile, over
1,494.5 ns. The count that the analysis annotated is in its log, which was not kept, and the
run passed (top-ir-5 annotated 4,316 of 4,316). The timer propagates the activity through
the rest of the top's cells. The tiles are read without their timing view, because the
timer takes activity only at an input or a register, never at a macro output behind a clock
arc, and would otherwise give every net that a tile drives its default activity.

The power of the top's cells in mW, at the typical corner, with the workload's activity. The
analysis prints its own figures by group in its log, so for release 1.1 only sign-off's are
given:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Group
     - Sign-off (signoff-cluster-17)
     - Sign-off, release 1.0 (signoff-cluster-15)
     - Project's analysis, release 1.0 (top-ir-5)
   * - sequential
     - 8.82
     - 8.52
     - 8.72
   * - combinational
     - 19.95
     - 22.66
     - 24.75
   * - clock network
     - 3.29
     - 3.55
     - 3.53
   * - internal
     - 15.80
     - 16.52
     - 18.59
   * - switching
     - 16.11
     - 18.06
     - 18.25
   * - leakage
     - 0.14
     - 0.15
     - 0.15
   * - total
     - 32.06
     - 34.73
     - 37.00

Release 1.1's top draws 2.67 mW less than release 1.0's, 2.71 mW of it combinational. Its
logic and registers are those of release 1.0 (8,953 and 4,316 cells), and it has 4,834 hold
buffers and delay cells against 8,080, 7,967 setup repair buffers against 8,892, and 795
slew, fanout and length buffers against 1,195 (*Release 1.1*, section Against
release 1.0).

In release 1.0 the project's analysis gave 2.27 mW (6.5%) more than sign-off. Instance by
instance against sign-off's power report (run top-power-2), the registers, the clock tree,
the repair and port buffers and the inverters agree within 0.5 mW a class. The difference
lies in the enable registers' hold multiplexers (4,097 ``AO32`` cells, 2.18 against
1.57 mW) and in the hold buffer chains between these and the register D pins (8,080
buffers, 4.54 against 2.37 mW). The timer propagates activity through a hold multiplexer as
if its inputs were independent, but a register's output changes only in the cycle after its
enable was high, so the multiplexer's output toggles less often than that estimate.
Sign-off counts every pin from a simulation of the final netlist. The project's figure for
the top's cells is therefore on the safe side. Release 1.1's top keeps these hold
multiplexers.

What the analyses leave out
---------------------------

* The chip's own drop above the bumps. Every analysis holds the feed points of each rail
  at the ideal supply, so the drop in the chip's package, bumps and redistribution is not in
  the figures and is not part of the 3%.
* The current along the tile pins. The top's analyses, sign-off's and the project's, feed
  each tile's current into the midpoint of each of its M6 pin shapes, and the tile's own
  analysis holds its pins at the ideal supply. The M7 pair stands over the tiles' middle for
  that reason. With it 2.7 um away, the tiles' M6 pins carried a third of the drop in a
  trial on the floorplan (run grid-trial-3). The tile draws its current along the whole pin
  and spreads it over all eleven M7 straps of its net, where the analyses bring it in at one
  point beside one of them, so the project takes the figures to be on the safe side there.
  No analysis with the current spread along the pins has been run, and neither counts the
  drop along a pin between two M7 straps, which the specification estimates at 0.40 mV
  (section Power grid).
* Activity that the timer propagates. The project's analysis takes the workload's activity
  at the top's registers, ports and tile pins only, and the timer estimates the rest. In
  release 1.0 that read 2.27 mW above sign-off's count, and release 1.1's figure was not
  kept (section Activity of the top's cells). Neither analysis counts glitches.
* Dynamic drop. Both analyses are static, at the typical corner.
