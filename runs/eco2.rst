ECO 2: four-lane grant after a stall
====================================

At ``LANES`` = 4 the specification gives the state latency as exactly 7 + 4(K - 1) cycles for a
beat whose ``state_out_ready`` is high from two cycles before its acceptance until its
presentation (*Bloedite-SSM specification*, section Latency and throughput). Release 1.2's RTL
missed it: a beat accepted just after a short stall could leave a cycle late. The build value
is ``LANES`` = 2, where no such case was found, and the change leaves its logic as it is.

Cause and change
----------------

The egress credit counter counts a beat from its grant until it leaves the tile port. The
top's state-out stage takes a beat into its skid entry in the first cycle of a stall at the
cluster port and lowers its registered ready towards the tile only in the next cycle, so the
tile's departures stop a cycle after the stall and the counter shows it a cycle after that.
The grant of the cycle after the stall therefore still had a credit, and one beat too many was
granted. At four lanes beats arrive and leave at one a cycle, so that beat waited behind the
stalled one. At two lanes a beat is granted at most every second cycle, and the idle cycle
absorbs the wait.

``eco/eco2-rtl.patch`` brings the egress's departure of the current cycle out to the sequencer.
At four lanes a grant may take the credit of a beat that leaves in the grant's own cycle, and
one credit is held back (``outstanding + 1 < free + departure``). While beats leave in every
cycle this grants as before. In the cycle after a stall the departure is missing and the grant
waits. At two lanes the sequencer keeps ``outstanding < free`` and the new port is unused.
Eight plain credits were not taken. With the egress depth of release 1.2's RTL set to 8
(eight credits and seven queue entries) at four lanes, a K = 1 head took 576 cycles against
512 in the ``workload`` run, and ``ready_stalls`` read unknown state beats from the queue
(run eco2-credits8-1).

``eco/eco2-bench.patch`` adds the ``ready_stalls`` run and brings the bench's latency check to
the specification's condition. Every beat whose ready was high from two cycles before its
acceptance must leave at exactly 7 + 4(K - 1) cycles at four lanes and 8 + 4(K - 1) at two,
where the frozen bench held every beat with the ready high from its acceptance to at most
8 + 4(K - 1). At four lanes no design can meet that older condition: a beat granted before a
stall was seen waits behind it, and the ``stalls`` run failed on ECO 2's RTL under it (9 cycles
at K = 1). Under the new condition the ``stalls`` run checks fewer beats, 284 at four lanes and
92 at two in run eco2-bench-1.

Runs
----

Run eco2-bench-1 (``make eco2-bench`` and ``make eco2-bench-rejects``, default seed):

=====================================================  ==============================================
tree                                                   result
=====================================================  ==============================================
ECO 2, ``LANES`` = 4, all 13 runs                      pass, 1.0000 lane cycles an update
ECO 2, ``LANES`` = 2, all 13 runs                      pass, 1.0000 lane cycles an update
release 1.2's RTL, ``LANES`` = 4, ``ready_stalls``     fails: 31 beats at 8 cycles, K = 1, expected 7
ECO 2 with one credit short, ``ready_stalls``          fails on the rate: tile 0 group 0 at K = 1
                                                       takes 172 cycles against a bound of 160
=====================================================  ==============================================

.. code-block:: text

   LANES 4: state beat latency at K = 1: 7 to 7 cycles over 3931 beats
            state beat latency at K = 2: 11 to 11 cycles over 923 beats
            state beat latency at K = 4: 19 to 19 cycles over 352 beats
   LANES 2: state beat latency at K = 1: 8 to 8 cycles over 1719 beats
            state beat latency at K = 2: 12 to 12 cycles over 422 beats
            state beat latency at K = 4: 20 to 20 cycles over 153 beats

   release 1.2 at LANES 4:
   ERROR [1] cycle 77: tile 3 state beat latency 8 cycles at K = 1, expected 7 (accepted in cycle 69)

Run eco2-ready-stalls-seeds-1 ran ``ready_stalls`` with seeds 1 to 12 at each lane count on
ECO 2: 24 of 24 passed. Release 1.2's RTL failed seeds 1 to 3 through the latency check alone
(31, 32 and 31 beats at 8 cycles, K = 1), and the credit-short case failed them through the
rate check alone.

Run eco2-equiv-1 (``make equiv-eco2-ssm_tile``) synthesized the tile from ECO 2's RTL at the
build value and proved the netlist equal to release 1.2's RTL and to ECO 2's, each in about
25 s (EQUIVALENT, exit 0). The netlist is byte for byte the one that synthesis gives from
release 1.2's RTL, which ECO 1's cone finder took, so release 1.2's layouts of runs
eco1-build-1 and r16-build-1 stand for ECO 2. The top's RTL is unchanged.

Sign-off
--------

``signoff/ssm_tile_eco2.toml`` and ``signoff/ssm_cluster_eco2.toml`` name ECO 2's RTL and bench
with release 1.2's layouts and synthesized netlists. In the clean clone of make-signoff-8,
pulled to commit 3b87c41, the first whole run of the tile passed 27 checks and failed the
record check alone, because ``runs/signoff.csv`` had no row for the configuration
(signoff-eco2-tile-1), and the cluster's first run was stopped for the same reason
(signoff-eco2-cluster-1). With ``--record`` both gave SIGNOFF PASS, the tile with 27 checks
(signoff-eco2-tile-2) and the cluster with 29 (signoff-eco2-cluster-2). Every recorded figure
equals release 1.2's, and the RTL check, the gate-level bench, the mutants and the frozen
check ran against ECO 2's RTL. Excerpts are in ``signoff/reports/ssm_tile_eco2.txt`` and
``ssm_cluster_eco2.txt``.

Limits of the checks
--------------------

* The rate bound of ``ready_stalls`` holds a group to its nominal span plus the tile's own low
  cycles that its grants saw. It is applied only where the tile kept within half the pair
  refill's slack of every other tile, because a tile that runs ahead waits for the pair beats
  that the others release late. At the default seed and four lanes it checks 12 of 48 tile
  groups at K = 1, 5 of 16 at K = 2 and 2 of 16 at K = 4. A bound that counts every tile's
  stalls held but was too loose to catch the credit-short case.
* The ``ready_stalls`` run is not in sign-off's bench list, which takes twelve runs at most. It
  runs in the simulator under make and CI, and the patched bench builds in Verilator under
  sign-off's bench check with the other twelve runs.
* Four lanes have no layout and no sign-off.
