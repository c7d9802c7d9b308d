Tile routing and ECO
====================

Run tile-route-1 routed the tile of commit c765184 with no router violations, but the setup
slack at the slow corner was -23.8 ps (TNS -1,620 ps) after extraction, and the ECO's
repair on the routed database (run tile-eco-1) recovered only 1.2 ps: it resized five cells
and stopped, as its price of area for a period judged the remaining steps not worth their
cost.

The worst paths ran from the sequencer's issue registers into stage 1 of the lanes:

.. code-block:: text

   u_sequencer.issue_b_prev[4]/CLK          269.1  (5 buffer levels)
   ... 27 cells of exponent and alignment logic ...
   lane_slice[1].u_lane.loop1_kill[2]/D    1034.4
   lane_slice[1].u_lane.loop1_kill[2]/CLK   220.1  (clock gate, then 2 levels)
   slack (VIOLATED)                         -22.6

The lanes' flops were clocked 49 ps before the sequencer's. The tree had been balanced
within 8.3 ps around ``ICGx1`` gates, and the repair after the tree then sized both lane
clock gates up to ``ICGx8DC``, which took 45 ps out of the gated branches. The flow now
marks the clock gates dont_touch once the tree is built, and the layout tool's settings
raise the price of area for a period (tools/layout_settings.tcl).

Runs that followed, all at the slow corner after extraction:

================  ==========================================  =========  =========  =========
run               change                                      route WNS  ECO WNS    ECO TNS
================  ==========================================  =========  =========  =========
tile-route-1      views from the tree stage, commit c765184   -23.8 ps   -22.6 ps   -961 ps
tile-route-2      clock gates kept, area price raised         -13.0 ps   -9.6 ps    -72.5 ps
tile-route-3      repair aimed at +15 ps                      -22.2 ps   -13.4 ps   -133.0 ps
tile-route-4      port buffers, tree skew bounded to 30 ps    -31.6 ps   -20.7 ps   -531.0 ps
tile-route-5      port buffers, tree skew not bounded         -25.1 ps   -17.1 ps   -306.2 ps
tile-route-6      SLVT allowed in repair                      +22.9 ps   +29.9 ps   0
================  ==========================================  =========  =========  =========

Aiming the repair past zero (tile-route-3) cost slack and was dropped. Sign-off run
signoff-tile-1, on the layout of tile-route-2, read -2.9 ps on five endpoints where the flow
read -9.6 ps, and failed the port-buffer rule on 74 ports. The flow now buffers every port
after the scan chains are stitched (tile-route-5 against tile-route-2 shows the cost, 7.5 ps).
Bounding the tree's skew cost a further 3.6 ps (tile-route-4 against tile-route-5), so the
bound applies only to the top.

With SLVT cells allowed in repair (tile-route-6), 27.6% of the logic cells came out SLVT,
over the specification's 25%. After routing, the ECO takes the SLVT cells with most slack
back to LVT, which has the same footprint, and keeps a swap only where the cell's pins keep
10 ps: 2,131 cells went back with no loss of slack, leaving 24.0%.

================  =============  =============
figure            tile-route-2   tile-route-6
================  =============  =============
setup WNS (ECO)   -9.6 ps        +29.9 ps
hold WNS (ECO)    +16.0 ps       +16.1 ps
cells             61,443         60,361
utilization       64.15%         63.81%
SLVT share        0              24.0%
router DRC        0              0
================  =============  =============
