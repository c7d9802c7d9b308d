=================================
Bloedite-SSM power grid and bumps
=================================

The cluster ``ssm_cluster`` is fed from bumps on a 40 um pitch over its whole area, VDD and
VSS alternating in a checkerboard. Each bump lands on two M9 straps of its own net, M8 and
M9 spread the current over the cluster, and M7 drops it onto the M6 power pins of the eight
tiles and onto the lower grid of the top's own cells. A tile has its own grid from M1 to M6.
The supply is 0.7 V. Sizes were counted on the layouts tile-route-6 and cluster-route-21,
and the grid steps and outlines are unchanged in the signed-off layouts tile-route-12 and
cluster-route-32 (sign-off runs signoff-tile-10 and signoff-cluster-15), as the grid steps
``flow/ssm_tile/pdn.tcl`` and ``flow/ssm_cluster/pdn.tcl`` build them. The reasons for the
sizes are given in *Bloedite-SSM specification*, section Power grid.

Grid
----

Straps of the two nets run side by side as pairs, except on M9. Widths, spacings and pitches
are in um, and the pitch is that of a pair (of a group on M9). Metal is the share of the
layer's width that both nets' straps cover. Tracks is the share of the layer's routing
tracks that a signal wire of minimum width cannot use, which counts the kit's spacing to a
wide wire (0.072 um on M5 to M7, 1.0 um on M8 and M9) on both sides of each pair. Straps
are counted on the routed DEF of each level.

Tile (tile-route-6):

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
     - 216, 217
     -
     -
     - cell rails on every row boundary
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 22
     - 4.4%
     - 8.9%
     - over the core
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 22
     - 10.7%
     - 15.7%
     - the tile's power pins

Top (cluster-route-21):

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
     - 10.728
     - 53
     - 10.1%
     - 16.9%
     - over tiles and strips alike
   * - M8
     - horizontal
     - 2.0
     - 1.0
     - 6.0
     - 48 VDD, 49 VSS
     - 66.7%
     - 100%
     - along the bump rows
   * - M9
     - vertical
     - 2.0
     - 2.2
     - 40
     - 28
     - 20.0%
     - 41.6%
     - a group of four straps (VSS, VDD, VSS, VDD) under each bump column

In the tile, M5 and M6 cover the core, and the cluster has the same M1 to M6 grid over its
strips and channels for its own cells. The M7 pitch is 10.728 um, a twelfth of the
128.736 um tile pitch, so every tile instance meets the same M7 pattern. The M7 pair stands
over the middle of each tile (VSS 0.58 um west of it and VDD 0.51 um east, on the
manufacturing grid). M8 leaves no signal track, and M7 is the top's highest signal layer.
The M9 groups are 14.6 um wide, centred under the bump columns, and run from 5.16 um to
289.16 um over the cluster's height.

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

The tile's power pins are its M6 straps, 22 of each net, each 0.288 um tall and 116.64 um
long (x = 1.08 um to 117.72 um in the tile). The pairs repeat every 5.4 um with VSS 0.384 um
below VDD, and the lowest VDD pin lies at y = 1.833 um. Every M7 strap of the cluster that
crosses a tile meets each pin of its net through a V6 array. Eleven M7 straps of each net
cross every tile, so each tile has 242 V6 arrays a net on its pins (counted on the routed DEF
of cluster-route-21).

Over the upper row of tiles, eight of the top's own M6 pairs also run across the whole
cluster, at y = 202.857 um to 240.657 um. They lie inside the tiles' band for the state buses
(*Bloedite-SSM specification*, section State bus band), where they take about 104 of its M6
tracks, and are joined to M7 there. They touch no tile pin. The lower row has none.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Arrays
     - Tile (tile-route-6)
     - Top (cluster-route-21)
   * - V1
     - 433
     - 4,657
   * - V2 to V4 stacks
     - 9,526
     - 32,473
   * - V5
     - 968
     - 3,375
   * - V6
     -
     - 6,384, of which 3,872 on tile pins
   * - V7
     -
     - 5,141
   * - V8
     -
     - 2,716

Bumps
-----

The bumps stand on a 40 um grid centred on the cluster's 570.24 x 293.76 um outline: 14
columns from x = 25.12 um and 7 rows from y = 26.88 um, 98 bumps in all. Column 0 is the
west edge and row 0 the south edge. A bump is VDD where its column plus its row is even, so
there are 49 of each net. Each bump lands on the two M9 straps of its net in the group under
its column, within a landing 14.6 um wide and 12 um tall. The IR analyses take three points
6 um apart along each of those two straps, at the bump's height and 6 um above and below it,
as the bump's feed points: six a bump and 294 a rail. The grid step writes them to
``build/ssm_cluster/floorplan/bumps.toml``, and ``scripts/bump_sources.tcl`` copies them
into the cluster's sign-off configuration.

The table below is the output of ``scripts/bump_table.py`` (``make bump-table``, run
bump-table-3) on the grid step's feed points and the M9 straps of the routed DEF of
cluster-route-32, the same as on cluster-route-21 (run bump-table-1). The script places each
feed point on the M9 strap under it and fails where a point lies on no strap or on a strap of
the other net. Positions are the bump centres and the strap centres, in um from the
cluster's lower left corner.

======  ===  ========  ========  ===  =================
column  row  x (um)    y (um)    net  M9 straps x (um)
======  ===  ========  ========  ===  =================
0       0    25.12     26.88     VDD  23.02, 31.42
1       0    65.12     26.88     VSS  58.82, 67.22
2       0    105.12    26.88     VDD  103.02, 111.42
3       0    145.12    26.88     VSS  138.82, 147.22
4       0    185.12    26.88     VDD  183.02, 191.42
5       0    225.12    26.88     VSS  218.82, 227.22
6       0    265.12    26.88     VDD  263.02, 271.42
7       0    305.12    26.88     VSS  298.82, 307.22
8       0    345.12    26.88     VDD  343.02, 351.42
9       0    385.12    26.88     VSS  378.82, 387.22
10      0    425.12    26.88     VDD  423.02, 431.42
11      0    465.12    26.88     VSS  458.82, 467.22
12      0    505.12    26.88     VDD  503.02, 511.42
13      0    545.12    26.88     VSS  538.82, 547.22
0       1    25.12     66.88     VSS  18.82, 27.22
1       1    65.12     66.88     VDD  63.02, 71.42
2       1    105.12    66.88     VSS  98.82, 107.22
3       1    145.12    66.88     VDD  143.02, 151.42
4       1    185.12    66.88     VSS  178.82, 187.22
5       1    225.12    66.88     VDD  223.02, 231.42
6       1    265.12    66.88     VSS  258.82, 267.22
7       1    305.12    66.88     VDD  303.02, 311.42
8       1    345.12    66.88     VSS  338.82, 347.22
9       1    385.12    66.88     VDD  383.02, 391.42
10      1    425.12    66.88     VSS  418.82, 427.22
11      1    465.12    66.88     VDD  463.02, 471.42
12      1    505.12    66.88     VSS  498.82, 507.22
13      1    545.12    66.88     VDD  543.02, 551.42
0       2    25.12     106.88    VDD  23.02, 31.42
1       2    65.12     106.88    VSS  58.82, 67.22
2       2    105.12    106.88    VDD  103.02, 111.42
3       2    145.12    106.88    VSS  138.82, 147.22
4       2    185.12    106.88    VDD  183.02, 191.42
5       2    225.12    106.88    VSS  218.82, 227.22
6       2    265.12    106.88    VDD  263.02, 271.42
7       2    305.12    106.88    VSS  298.82, 307.22
8       2    345.12    106.88    VDD  343.02, 351.42
9       2    385.12    106.88    VSS  378.82, 387.22
10      2    425.12    106.88    VDD  423.02, 431.42
11      2    465.12    106.88    VSS  458.82, 467.22
12      2    505.12    106.88    VDD  503.02, 511.42
13      2    545.12    106.88    VSS  538.82, 547.22
0       3    25.12     146.88    VSS  18.82, 27.22
1       3    65.12     146.88    VDD  63.02, 71.42
2       3    105.12    146.88    VSS  98.82, 107.22
3       3    145.12    146.88    VDD  143.02, 151.42
4       3    185.12    146.88    VSS  178.82, 187.22
5       3    225.12    146.88    VDD  223.02, 231.42
6       3    265.12    146.88    VSS  258.82, 267.22
7       3    305.12    146.88    VDD  303.02, 311.42
8       3    345.12    146.88    VSS  338.82, 347.22
9       3    385.12    146.88    VDD  383.02, 391.42
10      3    425.12    146.88    VSS  418.82, 427.22
11      3    465.12    146.88    VDD  463.02, 471.42
12      3    505.12    146.88    VSS  498.82, 507.22
13      3    545.12    146.88    VDD  543.02, 551.42
0       4    25.12     186.88    VDD  23.02, 31.42
1       4    65.12     186.88    VSS  58.82, 67.22
2       4    105.12    186.88    VDD  103.02, 111.42
3       4    145.12    186.88    VSS  138.82, 147.22
4       4    185.12    186.88    VDD  183.02, 191.42
5       4    225.12    186.88    VSS  218.82, 227.22
6       4    265.12    186.88    VDD  263.02, 271.42
7       4    305.12    186.88    VSS  298.82, 307.22
8       4    345.12    186.88    VDD  343.02, 351.42
9       4    385.12    186.88    VSS  378.82, 387.22
10      4    425.12    186.88    VDD  423.02, 431.42
11      4    465.12    186.88    VSS  458.82, 467.22
12      4    505.12    186.88    VDD  503.02, 511.42
13      4    545.12    186.88    VSS  538.82, 547.22
0       5    25.12     226.88    VSS  18.82, 27.22
1       5    65.12     226.88    VDD  63.02, 71.42
2       5    105.12    226.88    VSS  98.82, 107.22
3       5    145.12    226.88    VDD  143.02, 151.42
4       5    185.12    226.88    VSS  178.82, 187.22
5       5    225.12    226.88    VDD  223.02, 231.42
6       5    265.12    226.88    VSS  258.82, 267.22
7       5    305.12    226.88    VDD  303.02, 311.42
8       5    345.12    226.88    VSS  338.82, 347.22
9       5    385.12    226.88    VDD  383.02, 391.42
10      5    425.12    226.88    VSS  418.82, 427.22
11      5    465.12    226.88    VDD  463.02, 471.42
12      5    505.12    226.88    VSS  498.82, 507.22
13      5    545.12    226.88    VDD  543.02, 551.42
0       6    25.12     266.88    VDD  23.02, 31.42
1       6    65.12     266.88    VSS  58.82, 67.22
2       6    105.12    266.88    VDD  103.02, 111.42
3       6    145.12    266.88    VSS  138.82, 147.22
4       6    185.12    266.88    VDD  183.02, 191.42
5       6    225.12    266.88    VSS  218.82, 227.22
6       6    265.12    266.88    VDD  263.02, 271.42
7       6    305.12    266.88    VSS  298.82, 307.22
8       6    345.12    266.88    VDD  343.02, 351.42
9       6    385.12    266.88    VSS  378.82, 387.22
10      6    425.12    266.88    VDD  423.02, 431.42
11      6    465.12    266.88    VSS  458.82, 467.22
12      6    505.12    266.88    VDD  503.02, 511.42
13      6    545.12    266.88    VSS  538.82, 547.22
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
