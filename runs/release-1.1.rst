Release 1.1
===========

Release 1.1 is commit 4b902a7: the area and power recovery of *Area recovery* built into both
levels, with the tile outline derived again. Its RTL is frozen at commit 3ce197a: the RTL of
release 1.1 differs from release 1.0 in the lane's input terms and roundings only (commits
ccaea3b, 65d6ce2 and 3ce197a), which the project's proof shows equal to release 1.0's lane
register by register (``make lane-equiv``), and no file under ``rtl/`` has changed since. Its
layouts are those of runs r15-build-1 (tile) and r16-build-1 (cluster), built with
``NUM_CORES=4`` from commit 74a5f97, and the sign-off command gave SIGNOFF PASS on them with
``--record`` (signoff-tile-13 and signoff-cluster-17, recorded in commit 69855d3). A clean
clone of commit e26864d rebuilt both layouts, and ``make signoff`` passed there
(make-signoff-6), as it did in a clean clone of the release commit (make-signoff-7). The
commits after e26864d change the gate-fault runner, add a stall run beside the bench and bring
the records and documents to the release; none of them changes the RTL, the constraints, the
flow, the sign-off configuration or any step of ``make signoff``.

Against release 1.0
-------------------

Cells as placed by class, from ``scripts/cell_classes.tcl`` on the final DEFs (release 1.0:
cell-classes-2; release 1.1: r15-build-1 and r16-build-1). Sign-off counts release 1.1's top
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
figure                                release 1.0   release 1.1   runs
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

Sign-off
--------

* ``make signoff`` in a clean clone of commit e26864d: both levels rebuilt, SIGNOFF PASS at
  both with the record check passing, every project check passing, exit 0 in 4,732 s (run
  make-signoff-6). Excerpts of its sign-off logs are in ``signoff/reports/ssm_tile.txt`` and
  ``ssm_cluster.txt``.
* ``make signoff`` in a clean clone of commit 4b902a7, the release commit: netlists and DEF of
  both levels byte for byte those of r15-build-1 and r16-build-1, SIGNOFF PASS at both with
  the record check passing, every project check passing, exit 0 in 5,615 s (run
  make-signoff-7).
* Sign-off, with ``--record``: SIGNOFF PASS on the tile (27 checks passed) and the cluster (29
  checks passed), signoff-tile-13 and signoff-cluster-17.
* The project's checks on the same layouts: the scan flush and reset check (gate-checks-5),
  tile and flat timing in all eight sessions (flat-timing-9), the clock-tree and SLVT checks
  and the timing checks' bad cases (own-checks-5), the IR bad cases once the one-bump case
  was moved onto the new bumps (ir-rejects-3), top IR over every tile instance at 1.25 times
  peak (top-ir-6), the insertion delays (clock-insertion-4), the floorplan checks
  (floorplan-checks-4) and the equivalence checker on both final netlists (equiv-tile-7 and
  equiv-cluster-3).

Release bars
------------

``signoff run --release`` applies the release bars, under which nothing may be open. It ran
on each level in the clean clone of make-signoff-6, each with an ``--out`` of its own and
``-j 4``. Excerpts are in ``signoff/reports/ssm_tile.release.txt`` and
``ssm_cluster.release.txt``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Run
     - Result
   * - tile
     - release-tile-2
     - SIGNOFF PASS, 27 checks, exit 0 after 1,729 s; the same figures as signoff-tile-13.
       The bars rejected nothing.
   * - cluster
     - release-cluster-2
     - SIGNOFF PASS, 29 checks, exit 0 after 4,317 s; the same figures as
       signoff-cluster-17. The bars rejected nothing.

The project's own open item, the cells as placed (``signoff/pending``), is not a check of the
sign-off command, so the release bars do not judge it.

DRC windows
-----------

Sign-off's DRC checks a sample of the die's windows: 36 of the tile's 144 and 303 of the
cluster's 1,512 in each run. Each level ran ``--only drc`` with seeds 2 and 3, each with its
own ``--out``: the tile on the working tree's build of r15-build-1, the cluster in the clean
clone of make-signoff-6.

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 16 34

   * - Level
     - Seed
     - Windows
     - Result
     - Run
   * - tile
     - default
     - 36 of 144
     - pass
     - signoff-tile-13, release-tile-2
   * - tile
     - 2
     - 36 of 144
     - pass, 265 s
     - drc-tile-cand-2
   * - tile
     - 3
     - 36 of 144
     - pass, 259 s
     - drc-tile-cand-3
   * - cluster
     - default
     - 303 of 1,512
     - pass
     - signoff-cluster-17, release-cluster-2
   * - cluster
     - 2
     - 303 of 1,512
     - pass, 3,790 s
     - release-drc-cluster-4
   * - cluster
     - 3
     - 303 of 1,512
     - pass, 3,790 s
     - release-drc-cluster-5

Markers in the rules that the kit's stock blocks break too are counted apart and not judged
(11,112 and 12,788 in the tile's seeds, 323,037 and 323,804 in the cluster's). The runs do not
say which windows overlap, so the three draws cover at most 108 of the tile's windows and
909 of the cluster's.

Hand-off
--------

``make views`` built every hand-off view of both levels from the release layouts and read
each back with the tool that consumes it, manifests included (handoff-6). The views give
sign-off's slack within 0.1 ps at both levels. The cluster's stand-alone hand-off SDC reads
hold in shift mode at FF at -3.0 ps against sign-off's +5.1 ps, within the readback's bound of
21.2 ps, since it gives no credit for the clock path that a port register shares with the
reference register (*Bloedite-SSM integration notes*).

Gate faults
-----------

Every one of the 391 clock gates that synthesis infers in the release tile was run stuck
open, stuck closed and with its test enable at 1, 1,173 faults, against the bench's eleven
runs and the two egress stall runs beside it, and each survivor again beside the RTL tiles
(``make gate-mutants GATE_MUTANT_SAMPLE=1000``, run review-gatemut-11). 1,139 fail a run of
the bench, 8 of them (the low half of the egress queue's entry 3) only the egress stall run,
2 (the sequencer's ``final_distance`` gate) fail the shadow comparison, and 32 are listed as
harmless with their reasons; none survives (*Bloedite-SSM design review*, section Faults on
the inferred clock gates). The routed tile netlist, with its scan flops, its test enables on
``scan_en`` and its clock tree and repair buffers, gave the same figures (review-gatemut-12).

Not run
-------

A DRC of every window of either level, and any analysis of dynamic drop.
