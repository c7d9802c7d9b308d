Release 1.0
===========

Release 1.0 is commit 65a14fb. Its layouts are tile-route-12 and cluster-route-32, built from
commit 06bf3a1 with the input queue's read index held in range; the commits after 06bf3a1
change only records, documents, the bench's probe and the hand-off readback, none of which a
layout stage reads. Everything below ran in a clean clone of the repository, outside the
working tree, with an empty home folder, unless a row says otherwise.

Layouts
-------

The clean clone of 06bf3a1 built both levels to GDS with four threads. Its netlists, DEF files,
the tile's LEF and Liberty views are byte for byte those of the working tree's build
(tile-route-12 and cluster-route-32), and ``strmcmp`` finds the GDS files of both levels equal;
they differ only in their time stamps. The SPEF files differ only in their date line.

make signoff
------------

The clone was pulled to 65a14fb, which adds the recorded figures of signoff-tile-10 and
signoff-cluster-15 and changes no build input, so make rebuilt nothing. ``make signoff`` then
ran the sign-off command on both levels and every project check, and exited 0 after 5,252 s
(run make-signoff-4).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Run
     - Result
   * - sign-off, tile
     - signoff-tile-11
     - SIGNOFF PASS, 27 checks, the record check included; setup +83.7 ps, hold +15.9 ps,
       IR 0.346% VDD and 0.371% VSS, 36.26 mW
   * - sign-off, cluster
     - signoff-cluster-16
     - SIGNOFF PASS, 29 checks, the record and levels checks included; setup +12.7 ps,
       hold +5.2 ps, IR 1.141% VDD and 1.131% VSS, 324.83 mW
   * - gate checks
     - make-signoff-4
     - scan flush of 16 tile chains and 136 cluster chains, four-state reset check, and each
       check's bad inputs: pass
   * - own checks
     - make-signoff-4
     - clock trees pass in every session; SLVT 24.00% tile and 23.90% cluster; each check
       rejects its bad input
   * - top IR
     - make-signoff-4
     - pass, at most 1.770% with the tile's own drop at 1.25 times peak
   * - tile and flat timing
     - make-signoff-4
     - pass in all four sessions; flat hold +1.5 ps in shift mode at SS, +5.2 ps at FF
   * - floorplan checks
     - make-signoff-4
     - pass at both levels; tile 61.15% placed, widest channel 9.94 um

The figures equal those of signoff-tile-10, signoff-cluster-15, own-checks-4, top-ir-4 and
flat-timing-6 on the working tree's build. Excerpts of both sign-off logs are in
``signoff/reports/``.

Release bars
------------

``signoff run --release`` applies the release bars, under which nothing may be open. It ran on
each level in the same clone, each with an ``--out`` of its own, after make-signoff-4.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Run
     - Result
   * - tile
     - release-tile-1
     - SIGNOFF PASS, 27 checks, exit 0 after 970 s; the same figures as signoff-tile-11.
       The bars rejected nothing.
   * - cluster
     - release-cluster-1
     - SIGNOFF PASS, 29 checks, exit 0 after 1,593 s; the same figures as
       signoff-cluster-16 but for the RTL simulation's run time. The bars rejected nothing.

The project's own open item, the cells as placed (``signoff/pending``), is not a check of the
sign-off command, so the release bars do not judge it.

DRC windows
-----------

Sign-off's DRC checks a sample of the die's 10 um windows: 36 of the tile's 144 and 348 of the
cluster's 1,740 in each run. Each level ran ``--only drc`` with seeds 2 and 3, each with its
own ``--out``, on the working tree's build, whose layouts are those above.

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
     - signoff-tile-11
   * - tile
     - 2
     - 36 of 144
     - pass, 437 s
     - release-drc-tile-2
   * - tile
     - 3
     - 36 of 144
     - pass, 382 s
     - release-drc-tile-3
   * - cluster
     - default
     - 348 of 1,740
     - pass
     - signoff-cluster-16
   * - cluster
     - 2
     - 348 of 1,740
     - pass, 4,377 s
     - release-drc-cluster-2
   * - cluster
     - 3
     - 348 of 1,740
     - pass, 4,116 s
     - release-drc-cluster-3

Markers in the rules that the kit's stock blocks break too are counted apart and not judged
(12,745 and 13,402 in the tile's seeds, 349,916 and 352,001 in the cluster's). The runs do not
say which windows overlap, so the three draws cover at most 108 of the tile's windows and
1,044 of the cluster's.

Hand-off
--------

``make views`` in the same clone built the hand-off views of both levels, read each back and
wrote the manifests, and exited 0 after 627 s (run handoff-5). Its readback summaries equal
those of handoff-4: every item passes at both levels.

Continuous integration
----------------------

CI (``.ci/run``) in a clean clone of commit 77b20cf with an empty home folder: 15 steps
passed and none failed, in 1,613 s (run ci-6). The commits after 77b20cf change records and
documents only.

What is signed off, open and not run
------------------------------------

Both levels give SIGNOFF PASS from the clean clone, with and without the release bars. Open:
the cells as placed, 500,563 against about 330,000 (``signoff/pending``), and the items under
Open items in the README. Not run: a DRC of every window of either level, and any analysis of
dynamic drop.

After the release
-----------------

The flat timing check left the registers behind the tiles' lane clock gates untimed in shift
mode, where the constraints hold the gates' test enable at 1 and the timer passes no clock
through them. Corrected on commit 013046b, it times them and reads -0.4 ps of hold at SS in
shift mode on ``axil_wdata[2]`` into the AXI data register (run flat-timing-7), since its
session counts the cluster's port budgets from a reference register chosen among the tiles'
registers too. The miss stands in ``signoff/pending``, and ``make signoff`` fails on its flat
timing step from that commit on. The layouts and sign-off's verdicts are unchanged.

Release 1.0.1 (commit e1de80a) counts the flat check's port budgets from the reference
registers of the cluster's own constraint sessions. On the same layouts all four sessions
pass (run flat-timing-8), and ``make signoff`` in a clean clone of that commit exited 0
(run make-signoff-5).
