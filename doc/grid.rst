=================================
Bloedite-SSM power grid and bumps
=================================

The cluster ``ssm_cluster`` is fed from bumps on a 40 um pitch over its whole area, VDD and
VSS alternating in a checkerboard. Each bump lands on two M9 straps of its own net, M8 and
M9 spread the current over the cluster, and M7 drops it onto the M6 power pins of the eight
tiles and onto the lower grid of the top's own cells. A tile has its own grid from M1 to M6.
The supply is 0.7 V. Sizes were counted on the routed layouts of release 1.1, r12-build-1
(tile) and r14-build-1 (cluster top), as the grid steps ``flow/ssm_tile/pdn.tcl`` and
``flow/ssm_cluster/pdn.tcl`` build them. The power and IR figures are those of the layouts
tile-route-12 and cluster-route-32 of release 1.0 (sign-off runs signoff-tile-10 and
signoff-cluster-15), which have the same grid steps in a 118.80 um tile and a 570.24 x
293.76 um cluster. The reasons for the
sizes are given in *Bloedite-SSM specification*, section Power grid.

Grid
----

Straps of the two nets run side by side as pairs, except on M9. Widths, spacings and pitches
are in um, and the pitch is that of a pair (of a group on M9). Metal is the share of the
layer's width that both nets' straps cover. Tracks is the share of the layer's routing
tracks that a signal wire of minimum width cannot use, which counts the kit's spacing to a
wide wire (0.072 um on M5 to M7, 1.0 um on M8 and M9) on both sides of each pair. Straps
are counted on the routed DEF of each level.

Tile (r12-build-1):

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
     - 205, 206
     -
     -
     - cell rails on every row boundary
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 21
     - 4.4%
     - 8.9%
     - over the core
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 21
     - 10.7%
     - 15.7%
     - the tile's power pins

Top (r14-build-1):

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
     - 10.224
     - 53
     - 10.6%
     - 17.7%
     - over tiles and strips alike
   * - M8
     - horizontal
     - 2.0
     - 1.0
     - 6.0
     - 46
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
strips and channels for its own cells. The M7 pitch is 10.224 um, a twelfth of the
122.688 um tile pitch, so every tile instance meets the same M7 pattern. The M7 pair stands
over the middle of each tile (VSS 0.58 um west of it and VDD 0.51 um east, on the
manufacturing grid). M8 leaves no signal track, and M7 is the top's highest signal layer.
The M9 groups are 14.6 um wide, centred under the bump columns, and run over the cluster's
height, the VSS straps from 2.16 um to 274.16 um and the VDD straps from 5.16 um to 277.16 um.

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

The tile's power pins are its M6 straps, 21 of each net, each 0.288 um tall and 110.70 um
long (x = 1.08 um to 111.78 um in the tile). The pairs repeat every 5.4 um with VSS 0.384 um
below VDD, and the lowest VDD pin lies at y = 1.977 um. Every M7 strap of the cluster that
crosses a tile meets each pin of its net through a V6 array. Eleven M7 straps of each net
cross every tile, so each tile has 231 V6 arrays a net on its pins (counted on the routed DEF
of r14-build-1).

Over the upper row of tiles, eight of the top's own M6 pairs also run across the whole
cluster, with their VDD straps at y = 192.057 um to 229.857 um. They lie inside the tiles' band for the state buses
(*Bloedite-SSM specification*, section State bus band), where they take about 104 of its M6
tracks, and are joined to M7 there. They touch no tile pin. The lower row has none.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Arrays
     - Tile (r12-build-1)
     - Top (r14-build-1)
   * - V1
     - 411
     - 4,433
   * - V2 to V4 stacks
     - 8,631
     - 31,105
   * - V5
     - 882
     - 3,194
   * - V6
     -
     - 6,128, of which 3,696 on tile pins
   * - V7
     -
     - 4,876
   * - V8
     -
     - 2,392

Bumps
-----

The bumps stand on a 40 um grid centred on the cluster's 546.05 x 280.80 um outline: 13
columns from x = 33.02 um and 7 rows from y = 20.40 um, 91 bumps in all. Column 0 is the
west edge and row 0 the south edge. A bump is VDD where its column plus its row is even, so
there are 46 VDD and 45 VSS bumps. Each bump lands on the two M9 straps of its net in the
group under its column, within a landing 14.6 um wide and 12 um tall. The IR analyses take
three points 6 um apart along each of those two straps, at the bump's height and 6 um above
and below it, as the bump's feed points: six a bump, 276 on VDD and 270 on VSS
(r14-build-1). The grid step writes them to ``build/ssm_cluster/floorplan/bumps.toml``, and
``scripts/bump_sources.tcl`` copies them into the cluster's sign-off configuration. The IR
figures below are from release 1.0, whose 98 bumps gave 294 feed points a rail.

The table below is the output of ``scripts/bump_table.py``, the script of ``make
bump-table``, run directly on the grid step's feed points and the M9 straps of the routed DEF
of r14-build-1. The script places each feed point on the M9 strap under it and fails where a
point lies on no strap or on a strap of the other net. Positions are the bump centres and the strap centres, in um from the
cluster's lower left corner.

======  ===  ========  ========  ===  =================
column  row  x (um)    y (um)    net  M9 straps x (um)
======  ===  ========  ========  ===  =================
0       0    33.02     20.40     VDD  30.92, 39.32
1       0    73.02     20.40     VSS  66.72, 75.12
2       0    113.02    20.40     VDD  110.92, 119.32
3       0    153.02    20.40     VSS  146.72, 155.12
4       0    193.02    20.40     VDD  190.92, 199.32
5       0    233.02    20.40     VSS  226.72, 235.12
6       0    273.02    20.40     VDD  270.92, 279.32
7       0    313.02    20.40     VSS  306.72, 315.12
8       0    353.02    20.40     VDD  350.92, 359.32
9       0    393.02    20.40     VSS  386.72, 395.12
10      0    433.02    20.40     VDD  430.92, 439.32
11      0    473.02    20.40     VSS  466.72, 475.12
12      0    513.02    20.40     VDD  510.92, 519.32
0       1    33.02     60.40     VSS  26.72, 35.12
1       1    73.02     60.40     VDD  70.92, 79.32
2       1    113.02    60.40     VSS  106.72, 115.12
3       1    153.02    60.40     VDD  150.92, 159.32
4       1    193.02    60.40     VSS  186.72, 195.12
5       1    233.02    60.40     VDD  230.92, 239.32
6       1    273.02    60.40     VSS  266.72, 275.12
7       1    313.02    60.40     VDD  310.92, 319.32
8       1    353.02    60.40     VSS  346.72, 355.12
9       1    393.02    60.40     VDD  390.92, 399.32
10      1    433.02    60.40     VSS  426.72, 435.12
11      1    473.02    60.40     VDD  470.92, 479.32
12      1    513.02    60.40     VSS  506.72, 515.12
0       2    33.02     100.40    VDD  30.92, 39.32
1       2    73.02     100.40    VSS  66.72, 75.12
2       2    113.02    100.40    VDD  110.92, 119.32
3       2    153.02    100.40    VSS  146.72, 155.12
4       2    193.02    100.40    VDD  190.92, 199.32
5       2    233.02    100.40    VSS  226.72, 235.12
6       2    273.02    100.40    VDD  270.92, 279.32
7       2    313.02    100.40    VSS  306.72, 315.12
8       2    353.02    100.40    VDD  350.92, 359.32
9       2    393.02    100.40    VSS  386.72, 395.12
10      2    433.02    100.40    VDD  430.92, 439.32
11      2    473.02    100.40    VSS  466.72, 475.12
12      2    513.02    100.40    VDD  510.92, 519.32
0       3    33.02     140.40    VSS  26.72, 35.12
1       3    73.02     140.40    VDD  70.92, 79.32
2       3    113.02    140.40    VSS  106.72, 115.12
3       3    153.02    140.40    VDD  150.92, 159.32
4       3    193.02    140.40    VSS  186.72, 195.12
5       3    233.02    140.40    VDD  230.92, 239.32
6       3    273.02    140.40    VSS  266.72, 275.12
7       3    313.02    140.40    VDD  310.92, 319.32
8       3    353.02    140.40    VSS  346.72, 355.12
9       3    393.02    140.40    VDD  390.92, 399.32
10      3    433.02    140.40    VSS  426.72, 435.12
11      3    473.02    140.40    VDD  470.92, 479.32
12      3    513.02    140.40    VSS  506.72, 515.12
0       4    33.02     180.40    VDD  30.92, 39.32
1       4    73.02     180.40    VSS  66.72, 75.12
2       4    113.02    180.40    VDD  110.92, 119.32
3       4    153.02    180.40    VSS  146.72, 155.12
4       4    193.02    180.40    VDD  190.92, 199.32
5       4    233.02    180.40    VSS  226.72, 235.12
6       4    273.02    180.40    VDD  270.92, 279.32
7       4    313.02    180.40    VSS  306.72, 315.12
8       4    353.02    180.40    VDD  350.92, 359.32
9       4    393.02    180.40    VSS  386.72, 395.12
10      4    433.02    180.40    VDD  430.92, 439.32
11      4    473.02    180.40    VSS  466.72, 475.12
12      4    513.02    180.40    VDD  510.92, 519.32
0       5    33.02     220.40    VSS  26.72, 35.12
1       5    73.02     220.40    VDD  70.92, 79.32
2       5    113.02    220.40    VSS  106.72, 115.12
3       5    153.02    220.40    VDD  150.92, 159.32
4       5    193.02    220.40    VSS  186.72, 195.12
5       5    233.02    220.40    VDD  230.92, 239.32
6       5    273.02    220.40    VSS  266.72, 275.12
7       5    313.02    220.40    VDD  310.92, 319.32
8       5    353.02    220.40    VSS  346.72, 355.12
9       5    393.02    220.40    VDD  390.92, 399.32
10      5    433.02    220.40    VSS  426.72, 435.12
11      5    473.02    220.40    VDD  470.92, 479.32
12      5    513.02    220.40    VSS  506.72, 515.12
0       6    33.02     260.40    VDD  30.92, 39.32
1       6    73.02     260.40    VSS  66.72, 75.12
2       6    113.02    260.40    VDD  110.92, 119.32
3       6    153.02    260.40    VSS  146.72, 155.12
4       6    193.02    260.40    VDD  190.92, 199.32
5       6    233.02    260.40    VSS  226.72, 235.12
6       6    273.02    260.40    VDD  270.92, 279.32
7       6    313.02    260.40    VSS  306.72, 315.12
8       6    353.02    260.40    VDD  350.92, 359.32
9       6    393.02    260.40    VSS  386.72, 395.12
10      6    433.02    260.40    VDD  430.92, 439.32
11      6    473.02    260.40    VSS  466.72, 475.12
12      6    513.02    260.40    VDD  510.92, 519.32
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
of that run in which the level draws most. The testbench prints the steady part of each
phase, from the first beat of the second group to the first beat of the last, taking the
latest start and the earliest end over the tiles, with every lane of every tile busy on
random data. A tile draws more in the K = 4 phase (36.3 mW, 2,170.9 to 5,160 ns, run
signoff-tile-10), and the cluster more in the K = 1 phase (324.8 mW, 142.6 to 1,637.1 ns, run
signoff-cluster-15), where the top's state buses carry four times as many beats
(runs/power-window.rst). The cluster's check counts each tile with the tile's own figure, so
it adds the tiles' K = 4 power to the top's K = 1 power.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Peak
     - 1.25 x peak
     - Run
   * - tile, K = 4 window
     - 36.26 mW
     - 45.33 mW
     - signoff-tile-10
   * - cluster, with eight tiles, K = 1 window
     - 324.83 mW
     - 406.04 mW
     - signoff-cluster-15
   * - the top's own cells (cluster less 8 x 36.262 mW)
     - 34.73 mW
     - 43.41 mW
     - signoff-cluster-15

The activity comes from a simulation without cell delays, so glitch power is not counted.

IR drop
-------

Figures are the worst node of each rail, in percent of 0.7 V, at peak power. The figure at
1.25 times peak is 1.25 times the figure at peak.

Tile alone, from its M6 pins with ideal supplies over its 22 pin shapes of each net (run
signoff-tile-10):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Rail
     - Peak
     - 1.25 x peak
     - mV at peak
     - Share at peak
   * - VDD
     - 0.346
     - 0.433
     - 2.42
     - 0.6
   * - VSS
     - 0.371
     - 0.464
     - 2.60
     - 0.6

Top, from the bump feed points to the tile pins and the top's own cells, with each tile
drawing its sign-off power of 36.26 mW through its pins and the top's cells the workload's
power (run signoff-cluster-15):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Rail
     - Peak
     - 1.25 x peak
     - Worst node
     - Share at peak
   * - VDD
     - 1.141
     - 1.426
     - ``u_tile0``, 7.99 mV
     - 1.8
   * - VSS
     - 1.131
     - 1.414
     - ``u_tile3``, 7.91 mV
     - 1.8

With the tile's own drop added at 1.25 times peak, the worst of these is
1.25 x (1.141 + 0.371) = 1.89% on VDD, against 3%.

The sign-off command gives only the worst node of each rail. The project's analysis,
``make top-ir`` (``scripts/top_ir.tcl``, run top-ir-5 on the layout of cluster-route-32),
feeds the same 294 points a rail, lets each tile draw 36.26 mW, gives the top's own cells the
workload's activity over the cluster's window (section Activity of the top's cells), and
reports the worst node of the top's own cells and of each tile instance. The rows with the
tile add the tile's own drop of signoff-tile-10 (0.371%, its worse rail, on both rails) and
scale the sum to 1.25 times peak.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Instance
     - VDD at the top
     - VDD with the tile, 1.25 x peak
     - VSS at the top
     - VSS with the tile, 1.25 x peak
   * - ``u_tile0``
     - 1.051
     - 1.778
     - 0.985
     - 1.696
   * - ``u_tile1``
     - 0.840
     - 1.514
     - 0.813
     - 1.481
   * - ``u_tile2``
     - 0.850
     - 1.526
     - 0.821
     - 1.490
   * - ``u_tile3``
     - 0.986
     - 1.696
     - 1.044
     - 1.770
   * - ``u_tile4``
     - 1.017
     - 1.736
     - 1.028
     - 1.749
   * - ``u_tile5``
     - 0.870
     - 1.552
     - 0.723
     - 1.367
   * - ``u_tile6``
     - 0.762
     - 1.417
     - 0.914
     - 1.606
   * - ``u_tile7``
     - 1.009
     - 1.725
     - 0.997
     - 1.710

The top's own cells reach 0.783% on VDD and 0.830% on VSS at peak (0.979% and 1.037% at 1.25
times peak). The worst instance is ``u_tile0`` on VDD, 1.051% at the top and 1.778% with the
tile at 1.25 times peak. Every instance meets the top's share of 1.8% and the limit of 3%.
The analysis reads the typical corner, the SPEF of the flow, and the M8 and M9 sheet
resistance of the extraction rules (8.4 and 8.9 mohm a square), which the platform leaves
out. It reads 0.09 points lower than sign-off's at ``u_tile0`` on VDD (1.051% against
1.141%).

Before run top-ir-5 the analysis gave the top's cells about 19 mW (run top-ir-4, 0.584% and
0.566% at their worst node). The bump pins that it adds to the supply nets dropped the
parasitics that it had read, so the cells drew their power into pin loads alone, at the
timer's default activity. The analysis now reads the constraints and parasitics after the
bump pins, and fails where the timer's power of the top's cells after the grid analysis
differs by more than 1% from the power that it reports before. The tile instances moved by
at most 0.009 points, since the tiles draw 290.1 of the 327.1 mW.

Activity of the top's cells
---------------------------

``make activity`` runs the testbench's workload run (``+test=workload``) on the RTL, with the
cluster top in full and the tiles' ports dumped (``tb/ssm_cluster_activity.sv``), and
``scripts/activity_saif.py`` counts each bit's toggles and high time over the window that the
cluster's sign-off configuration names, 142.6 to 1,637.1 ns (the K = 1 phase, as printed by
the run). It writes them as a SAIF in the names of the final layout: each of the top's 4,316
registers on its QN pin, inverted, since synthesis names a register after its RTL bit; each
of the 2,879 ports; and each of the 470 pins of each tile. The analysis reads it with
``read_saif`` and fails where it annotates fewer than 99% of the top's registers (run
top-ir-5: 4,316 of 4,316). The timer propagates the activity through the rest of the top's
cells. The tiles are read without their timing view, because the timer takes activity only at
an input or a register, never at a macro output behind a clock arc, and would otherwise give
every net that a tile drives its default activity.

The power of the top's cells in mW, at the typical corner, with the workload's activity:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Project's analysis (top-ir-5)
     - Sign-off (signoff-cluster-15)
   * - sequential
     - 8.72
     - 8.52
   * - combinational
     - 24.75
     - 22.66
   * - clock network
     - 3.53
     - 3.55
   * - internal
     - 18.59
     - 16.52
   * - switching
     - 18.25
     - 18.06
   * - leakage
     - 0.15
     - 0.15
   * - total
     - 37.00
     - 34.73

The project's analysis gives 2.27 mW (6.5%) more than sign-off. Instance by instance against
sign-off's power report (run top-power-2), the registers, the clock tree, the repair and port
buffers and the inverters agree within 0.5 mW a class. The difference lies in the enable
registers' hold multiplexers (4,097 ``AO32`` cells, 2.18 against 1.57 mW) and in the hold
buffer chains between these and the register D pins (8,080 buffers, 4.54 against 2.37 mW).
The timer propagates activity through a hold multiplexer as if its inputs were independent,
but a register's output changes only in the cycle after its enable was high, so the
multiplexer's output toggles less often than that estimate. Sign-off counts every pin from a
simulation of the final netlist. The project's figure for the top's cells is therefore on the
safe side.

What the analyses leave out
---------------------------

* The chip's own drop above the bumps. Every analysis holds the 294 feed points of a rail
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
  at the top's registers, ports and tile pins only, and the timer estimates the rest, which
  reads 2.27 mW above sign-off's count (section Activity of the top's cells). Neither
  analysis counts glitches.
* Dynamic drop. Both analyses are static, at the typical corner.
