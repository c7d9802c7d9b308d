Release 1.1 candidate
=====================

The release 1.1 candidate is the area and power recovery of *Area recovery* built into both
levels, with the tile outline derived again. Its layouts are those of runs r15-build-1 (tile)
and r16-build-1 (cluster), built with ``NUM_CORES=4`` from commit 74a5f97, and the sign-off
command gave SIGNOFF PASS on them with ``--record`` (signoff-tile-13 and signoff-cluster-17,
recorded in commit 69855d3). The RTL of the candidate differs from release 1.0 in the lane's
input terms and roundings only (commits ccaea3b, 65d6ce2 and 3ce197a), which the project's
proof shows equal to release 1.0's lane register by register (``make lane-equiv``).

Against release 1.0
-------------------

Cells as placed by class, from ``scripts/cell_classes.tcl`` on the final DEFs (release 1.0:
cell-classes-2; candidate: r15-build-1 and r16-build-1). Sign-off counts the candidate's top
at 29,991 cells, one more than the classes give.

===============================  ========  =========  =======  =========
class                            tile 1.0  tile 1.1   top 1.0  top 1.1
===============================  ========  =========  =======  =========
logic                            43,010    30,460     8,953    8,953
registers                        9,177     9,177      4,316    4,316
clock gates and muxes            2         393        4        4
clock-tree buffers               420       247        295      283
hold buffers and delay cells     2,055     2,566      8,080    4,834
setup-repair buffers             2,695     1,829      8,892    7,967
port buffers                     468       468        2,784    2,778
slew, fanout and length buffers  409       463        1,195    795
ties and patch cells             12        12         60       60
cells as placed                  58,248    45,615     34,579   29,990
===============================  ========  =========  =======  =========

====================================  ============  ============  ===================================
figure                                release 1.0   candidate     runs
====================================  ============  ============  ===================================
cells as placed, cluster              500,563       394,911       signoff-tile-13, signoff-cluster-17
tile die area, um2                    14,113.4      12,135.2      signoff-tile-13
cluster die area, um2                 167,513.7     148,104.8     signoff-cluster-17
tile power at its peak window, mW     36.26         25.05         signoff-tile-13
tile registers and clock tree, mW     16.05, 5.45   8.49, 3.64    signoff-tile-13
cluster power at its peak window, mW  324.83        232.45        signoff-cluster-17
top's own cells, mW                   34.73         32.06         signoff-cluster-17
tile setup and hold, ps               +83.7, +15.9  +22.5, +16.1  signoff-tile-13
cluster setup and hold, ps            +12.7, +5.2   +21.1, +5.1   signoff-cluster-17
SLVT share, tile and top, %           24.00, 23.90  15.00, 23.91  own-checks-5
axi_clk against clk, SS and FF, ps    7.4, 18.1     0.1, 18.8     own-checks-5
IR drop at the top, worst rail, %     1.141         0.920         signoff-cluster-17
====================================  ============  ============  ===================================

Checks run on the candidate
---------------------------

* ``make signoff`` in a clean clone of commit e26864d: both levels rebuilt, SIGNOFF PASS at
  both with the record check passing, every project check passing, exit 0 in 4,732 s (run
  make-signoff-6).
* Sign-off, with ``--record``: SIGNOFF PASS on the tile (27 checks passed) and the cluster (29
  checks passed), signoff-tile-13 and signoff-cluster-17.
* The project's checks on the same layouts: the scan flush and reset check (gate-checks-5),
  tile and flat timing in all eight sessions (flat-timing-9), the clock-tree and SLVT checks
  and the timing checks' bad cases (own-checks-5), the IR bad cases once the one-bump case
  was moved onto the new bumps (ir-rejects-3), top IR over every tile instance at 1.25 times
  peak (top-ir-6), the insertion delays (clock-insertion-4), the floorplan checks
  (floorplan-checks-4) and the equivalence checker on both final netlists (equiv-tile-7 and
  equiv-cluster-3).
* Gate faults on a sample of 40 inferred clock gates (review-gatemut-10) and the review's
  findings (*Bloedite-SSM design review*, findings 32 to 36).

Not run on the candidate
------------------------

``signoff run --release`` at either level, sign-off's DRC on further draws of the cluster's
windows, the gate faults on every inferred gate of this netlist, and a DRC of every window.
``make views`` built and read back the hand-off views of both levels (handoff-6), and the DRC
passed on two further draws of the tile's windows (drc-tile-cand-2 and -3). The candidate is
therefore not released as 1.1.
