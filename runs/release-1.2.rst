Release 1.2
===========

Release 1.2 is ECO 1 on release 1.1: every fused sum and the state rounding saturate at the
largest finite value of their sign in place of an infinity (*Bloedite-SSM specification*,
section ECO 1: saturating overflow). Its RTL is release 1.1's (commit 3ce197a) with
``eco/eco1-rtl.patch``, and its bench is release 1.1's with ``eco/eco1-model.patch`` and
``eco/eco1-bench.patch``. The tile is release 1.1's routed tile (r15-build-1) after the
functional ECO of run eco1-build-1, and the cluster is release 1.1's layout (r16-build-1)
with the patched tile. ``runs/eco1.rst`` records the ECO.

Against release 1.1
-------------------

Cells as placed by class, from ``scripts/cell_classes.tcl`` on the final DEFs (release 1.1:
r15-build-1 and r16-build-1; release 1.2: eco1-checks-1, ``make cell-classes`` with the ECO's settings).

=================================  =========  =========  =======  =======
class                              tile 1.1   tile 1.2   top 1.1  top 1.2
=================================  =========  =========  =======  =======
logic                              30,460     30,038     8,953    8,953
logic copied by the ECO            0          752        0        0
registers                          9,177      9,177      4,316    4,316
clock gates and muxes              393        393        4        4
clock-tree buffers                 247        247        283      283
hold buffers and delay cells       2,566      2,566      4,834    4,834
setup-repair buffers               1,829      1,888      7,967    7,967
port buffers                       468        468        2,779    2,779
slew, fanout and length buffers    463        463        795      795
ties and patch cells               12         12         60       60
cells as placed                    45,615     46,004     29,991   29,991
=================================  =========  =========  =======  =======

The classes now count the top's ``eco_port_buffer`` among the port buffers, which gives the
29,991 cells that sign-off counts (release 1.1's record gave 29,990).

====================================  ============  ============  ==================================
figure                                release 1.1   release 1.2   runs
====================================  ============  ============  ==================================
cells as placed, tile                 45,615        46,004        signoff-tile-13, signoff-eco1-tile-5
cells as placed, cluster              394,911       398,023       with the top's 29,991
tile setup and hold, ps               +22.5, +16.1  +23.7, +16.1  signoff-tile-13, signoff-eco1-tile-5
cluster setup and hold, ps            +21.1, +5.1   +21.1, +5.1   signoff-cluster-17, signoff-eco1-cluster-2
flat setup and hold, ps               +21.1, +5.1   +21.1, +5.1   flat-timing-9, eco1-checks-1
tile power at its peak window, mW     25.05         25.25         signoff-tile-13, signoff-eco1-tile-5
cluster power at its peak window, mW  232.45        234.07        signoff-cluster-17, signoff-eco1-cluster-2
tile IR drop, %                       0.318         0.323         signoff-tile-13, signoff-eco1-tile-5
IR drop at the top, worst rail, %     0.920         0.927         signoff-cluster-17, signoff-eco1-cluster-2
SLVT share, tile and top, %           15.00, 23.91  15.39, 23.91  own-checks-5, eco1-checks-1
====================================  ============  ============  ==================================

The tile's setup margin rose by 1.2 ps and its worst paths are still release 1.1's, from the
lanes' loop registers and the sequencer into stage 1 (``signoff/reports/ssm_tile_eco1.paths.txt``):
the ECO's paths, through the rounding stage into L4, the egress and the bank, keep more. The
hold margins are unchanged. The power rose by 0.20 mW, from the copied cells and their
buffers.

Sign-off
--------

* ``signoff run signoff/ssm_tile_eco1.toml --record``: SIGNOFF PASS, 28 checks, the bench's
  twelve runs with saturate among them, the gate-level bench on the patched netlists, DRC on
  36 of the tile's 144 windows and the frozen check against release 1.1's final DEF
  (signoff-eco1-tile-5, ``signoff/reports/ssm_tile_eco1.txt``).
* ``signoff run signoff/ssm_cluster_eco1.toml --record``: SIGNOFF PASS, 30 checks, the
  tiles as the patched tile's views, the levels check on signoff-eco1-tile-5, DRC on 303 of
  the die's 1,512 windows, 28 of 30 mutants and 19 of 20 in control, and the frozen check
  against release 1.1's final DEF with every figure 0 (signoff-eco1-cluster-2,
  ``signoff/reports/ssm_cluster_eco1.txt``).
* The equivalence checker proves the patched tile's final netlist equal to the patched RTL
  (eco1-equiv-1). The top's netlist is release 1.1's, which equiv-cluster-3 proved.
* The patched bench fails on release 1.1's synthesized and final netlists, in its special
  and saturate runs at every seed (eco1-bench-on-release,
  ``signoff/reports/ssm_tile_eco1.on-release.txt``), and the frozen bench on them passes
  (frozen-bench-on-release, 22 of 22 items).
* The project's checks on the patched layouts pass: scan flush, reset check, clock trees,
  SLVT share, tile and flat timing and both floorplan checks (eco1-checks-1), and the
  top IR analysis over every tile instance, at most 1.467% with the tile's own drop at 1.25
  times peak against the 3% budget (eco1-checks-2).

Hand-off and release bars
-------------------------

``make views`` built the hand-off views of both levels from the ECO's layouts and read them
back against signoff-eco1-tile-5 and signoff-eco1-cluster-2: every item passes, and the
views and the hand-off SDC give sign-off's slack at every mode and corner and at the ports,
with manifests of 58 and 62 files (handoff-eco1-1).

``signoff run signoff/ssm_tile_eco1.toml --release -j 4`` gave SIGNOFF PASS, 29 checks, with
the record check passing against signoff-eco1-tile-5, and the bars rejected nothing
(release-eco1-tile-1, ``signoff/reports/ssm_tile_eco1.release.txt``). Sign-off's DRC
passed on two further draws of 36 of the tile's 144 windows (release-drc-eco1-tile-2 and
-3). ``signoff run signoff/ssm_cluster_eco1.toml --release -j 4`` gave SIGNOFF PASS, 31 checks,
with the record check passing against signoff-eco1-cluster-2, and the bars rejected nothing
(release-eco1-cluster-1, ``signoff/reports/ssm_cluster_eco1.release.txt``).

In a clean clone of commit a2df72f with an empty HOME, ``make signoff NUM_CORES=4`` rebuilt
release 1.1 and held its netlists and DEF to ``runs/release-1.1.sha256`` (all six files
matched), applied ECO 1, gave SIGNOFF PASS on both ECO configurations with the record check
passing (signoff-eco1-tile-6, 28 checks, record 22 of 22 figures; signoff-eco1-cluster-3,
30 checks, record 23 of 23), proved the patched tile equal to the patched RTL and passed every
project check on the patched layouts. It exited 0 after 6,387 s (run make-signoff-8). The
cluster's drop in that run is 0.921% on VDD at ``u_tile7`` and 0.927% on VSS at ``u_tile5``.
In the same clone sign-off's DRC passed on two further draws of 303 of the cluster's 1,512
windows (release-drc-eco1-cluster-2 and -3, 4,254 s and 3,710 s at ``-j 4``).

Not run
-------

A DRC of every window of either level, and any analysis of dynamic drop.
