==========================
Bloedite-SSM design review
==========================

The cluster's plan was reviewed before any design work by working concrete cases through it by
hand: area and pins against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. The revised pipeline was reviewed again in
the same way. The plan was written for ``LANES`` = 4, and the first table keeps its cases at
four lanes. The build uses ``LANES`` = 2 (finding 19), and the later tables give each figure
that depends on the lane count at two lanes, with the four-lane figure beside it. Every finding
below has a failing case, and the design was changed as stated. The design is described in
*Bloedite-SSM specification* and its ports in *Bloedite-SSM interface*. A run marked planned
has not been made yet.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - K = 4 in one lane: an adder loop of four partial sums receives 16 (token, column)
       updates a pair, so token 1's term for column 0 is added to token 0's sum and
       y_0 + y_1 + y_2 + y_3 comes out.
     - high
     - A bank of 4 x 4 partial sums a lane, indexed by token and chain slot, and an output
       collection that holds K values a column.
     - workload, mixed K
   * - 2
     - K = 2: skid stages take beats as fast as the state cache offers them, so a beat of
       pair 1 waits in the tile and leaves 16 cycles after acceptance against a limit of 12.
       At K = 1 a tile starved of pair beats by another tile's back-pressure holds beats it
       has accepted.
     - high
     - The registered grant admits only a beat that issues in its slot, with its pair beats,
       column operands and output room present.
     - random stalls, workload, by the latency assertion
   * - 3
     - At 2.5 W/mm², one 2 um M8 strap a rail in each 40 um row (the kit's widest) drops an
       estimated 12.9 mV on M8 alone, over the top's 12.6 mV share.
     - high
     - M8 pairs of 2 um every 6 um (6.7 straps a rail in each row), two pairs of 2 um M9
       straps under each bump column, M7 at a fixed pitch near 10 um with its pair over the
       tiles' middle.
     - IR at the top with the bumps as sources and the tiles' current: 1.155% VDD and 1.150%
       VSS against 1.8% (run signoff-cluster-11). The first grid read 0.73% and 0.82% with
       the tiles drawing nothing (signoff-cluster-3-ir) and 2.66% and 2.80% with their
       current (signoff-cluster-7)
   * - 4
     - K = 1: one registered copy of the pair operands a lane is replaced by pair n+1 while
       pair n is still in the loop, so pair n's output term reads C of pair n+1, and pair
       n+1's input terms need B before the copy holds it.
     - medium
     - Each operand field reaches the stage that uses it, and C travels beside its update
       through the loop.
     - workload, mixed K
   * - 5
     - Previous-step inputs carried through the state cache: at K = 1 both state ports are
       full, and carrying them gives 528 cycles a head (1.03 lane cycles an update).
     - medium
     - Previous-step inputs arrive only in operand beats, and the sequencer keeps them in
       the state cache itself.
     - workload
   * - 6
     - ``LANES`` = 2: half of each beat waits a cycle at ingress and at egress, giving 9
       cycles against 8. ``LANES`` = 3: groups of 12 columns take 768 cycles a head (1.125).
     - medium
     - The egress buffer loads at the same edge as the fourth loop stage, which gives 7
       cycles at four lanes and 8 at two. ``LANES`` = 3 is excluded.
     - workload, random stalls, by the latency assertion at the configured lane count
   * - 7
     - A K = 1 request followed by a K = 4 request with x sent four beats a token: 168
       beats are needed in the last 128-cycle group.
     - medium
     - Each token's x is sent once and a chain reuses it as the next token's previous input,
       so the worst boundary needs 120 beats. The cost of a change of K is stated.
     - mixed K
   * - 8
     - ``rst_n`` falls alone while ``state_in_valid`` is high: a registered ready still
       shows 1 at the next edge, and the beat is taken at the edge that clears the stage and
       is lost.
     - medium
     - Both resets pass through synchronizers, and every ready falls one cycle before its
       logic enters reset.
     - resets
   * - 9
     - A tile holds about 9,000 to 11,000 flops, which eight chains of at most 1,000 cannot
       take.
     - medium
     - Sixteen tile chains of at most 800 flops.
     - scan flush, floorplan check script
   * - 10
     - A 62% utilization taken from the netlist before the scan swap becomes about 70% once
       every flop grows from 1.08 to 1.35 um.
     - medium
     - Utilization is measured on the placed netlist with scan flops, clock gates and tap
       cells, before the clock tree.
     - floorplan check script
   * - 11
     - The middle third of a 100 um tile has 520 M6 tracks, 437 after the tile's straps, for
       390 bus wires (89%), and a 79 um tile at ``LANES`` = 2 has none to spare.
     - medium
     - The band holds at least 600 free M6 tracks at any lane count.
     - top global route, floorplan check script
   * - 12
     - ``clk`` and ``axi_clk`` trees built apart at the top differ by about 80 ps at FF,
       which breaks hold on the short paths between them and on scan links from one tree to
       the other.
     - medium
     - The ``axi_clk`` tree is built to the ``clk`` tree's insertion delay within 30 ps at
       every corner, and the ``axi_clk`` registers have a chain of their own.
     - the axi_clk delay chain of the cluster flow (run cluster-cts-2), skew script
       (planned), scan flush

Findings on the revised pipeline
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - K = 4: skid buffers in the top accept a state beat that the tile cannot issue yet.
       The first beat of pair n+1 is accepted 12 cycles before its loop slot is free and
       leaves after 32 cycles (31 at four lanes) against a limit of 20.
     - high
     - The grant rule, with a two-cycle lead registered in the top. The state-in stage is a
       plain register loaded only on a granted transfer.
     - random stalls, workload, by the latency assertion
   * - 14
     - K = 4 with ``out_ready`` low: the last pair of a group produces all 8K = 32 outputs of
       the group into a collection sized for the drain rate, 16 entries (64 outputs into 48
       at four lanes).
     - high
     - A collection of 4 x ``LANES`` x 4 entries indexed by (t, q), 32 at two lanes, drained
       in the order t, then q = 0 .. 7, and pair 31 granted only when the previous group has
       drained.
     - random stalls
   * - 15
     - The order of operand beats is undefined. Sending a K = 4 group's 48 request and
       column beats together (88 at four lanes) starves the pair stream, and column beats of
       group g+2 sent before group g's last pair beats find both banks busy and hang the
       cluster.
     - high
     - The operand ordering rule, and a pair buffer of 8 entries (two pairs at K = 4) sized
       with it so that a bank is free when a group's column beats arrive.
     - mixed K, workload
   * - 16
     - Paths between ``clk`` and ``axi_clk`` were signed off with no allowance for skew at
       the cluster pins, and 30 ps there breaks them.
     - medium
     - The chip keeps the two pins within 20 ps, and the SDC adds 20 ps of inter-clock
       uncertainty for setup and hold.
     - every timing run of the cluster, skew script (planned)
   * - 17
     - Throughput was measured only at K = 4, which loads the operand bus least (34%,
       against 44% at K = 1). At four lanes a distributor that passes one beat every two
       cycles meets K = 4 (42%) and fails K = 1 (56%).
     - medium
     - The workload has a sustained K = 1 phase as well, and the worse figure is reported.
     - workload
   * - 18
     - The loop never stalls, so the plan's two-entry egress either loses beats when
       ``state_out_ready`` falls or, held by credits, admits two beats in each nine-cycle
       round trip, under half the rate of one beat every two cycles at K = 1 (a quarter at
       four lanes).
     - high
     - An egress buffer sized to the round trip, 5 entries at two lanes and 9 at four,
       reserved by credits taken at the grant and returned when a beat leaves the tile.
     - workload, random stalls

Findings after the first synthesis
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - At ``LANES`` = 4 the tile synthesizes to 94,390 cells and 15,399 flops (run
       tile-lanes4-synth), against 38,000 cells planned and a ceiling of 76,000, and 16
       chains of 800 take only 12,800 flops. Placed, it is 158.76 um a side (run
       tile-lanes4-place), and the cluster grows to 729.22 x 373.68 um (run
       cluster-lanes4-place), which puts the far tiles beyond the distances of the tile
       port budgets.
     - high
     - ``LANES`` = 2: 52,267 cells and 9,040 registers (run tile-synth), chains of at most
       565 flops, an outline of 118.80 um and a cluster of 570.24 x 293.76 um (runs
       tile-place and cluster-place-2). The release 1.1 layouts have a 110.16 um tile and a
       535.68 x 276.48 um cluster (run r15-build-1).
       A group is 8 columns, a head 8 groups in 1,024K cycles, and the latency is exactly
       8 + 4(K-1).
     - synthesis and placement of the two-lane tile, floorplan check script, scan flush,
       workload
   * - 20
     - K = 4 followed by K = 1 with a gap before the last beat of pair 31: that beat's
       chains run for 16 cycles after it issues, and a one-token beat of the next group
       issued into a loop slot freed earlier finishes within 4 cycles, ahead of it. State
       beats then leave out of the order of acceptance. Found by the random-stall runs.
     - high
     - A beat is granted only if its last token completes after that of every older chain.
     - random stalls, mixed K

Survivors of the mutant check
-----------------------------

Each mutant below survives every run of the bench and changes nothing that the interface
defines. The lane clock mutants change only when a lane's clock runs. The bench checks the
lane clocks through a probe bound to each lane clock gate cell, which the sign-off bench may
not contain, so that check runs only beside the bench in the simulator and the mutant check
does not see it. ``make bench-probe`` runs every run of the bench there with the probe, and
``tests/check_bench_rejects.sh`` applies each lane clock survivor to a copy of the RTL as a
patch and fails unless the probe run fails on it. Both are steps of CI.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - Cluster mutant ``tile_clock_gate_enable`` stuck at 0: the lane clock gates never
       close, so every lane is clocked while idle.
     - low
     - None in the design. Every port and register behaves as before, and only the power
       of idle lanes rises.
     - lane clock check of ``make bench-probe``. Case ``lane_clock_gates_never_close`` of
       ``tests/check_bench_rejects.sh`` holds the register at 0 from the end of reset, and
       the workload run fails at the first idle edge (run bench-rejects-2). Survivor 25 in
       run mut-cluster-1
   * - 22
     - Tile mutants ``!cfg_clock_gate_enable``, and ``!rst_n || !cfg_clock_gate_enable``,
       stuck at 0 in ``lane_clock_enable``: the gates close on idle lanes whatever ``CTRL``
       clock_gate_enable says, and reset no longer opens them.
     - low
     - None in the design. A gate closes only on a lane with no chain or accumulation in
       flight, and a lane that is busy when reset comes keeps its gate open until the reset
       has cleared it, so the ports see no difference.
     - lane clock check of ``make bench-probe``. Cases ``lane_clock_setting_ignored``
       (cluster survivor 96, run mut-cluster-1) and ``lane_clock_reset_and_setting_ignored``
       (tile survivor 107, run mut-tile-1) of ``tests/check_bench_rejects.sh`` fail the
       registers and core reset runs with a clock stopped while clock gating is off (run
       bench-rejects-2)
   * - 23
     - Tile mutant ``!stage_tag[3].column[0]`` stuck at 1 in ``egress_hold``: the egress
       loads its first-half register at the second half of each beat as well.
     - none
     - None in the design. The register is read only at the push one cycle after the hold,
       and the next hold loads it again before the next push, so every transferred beat is
       unchanged. The extra load shows only in ``state_out_data`` while ``state_out_valid``
       is 0, which the interface leaves undefined.
     - equivalent at the ports, so no run can fail on it. Survivor 96 in run mut-tile-1
   * - 24
     - Tile mutant ``negative_count[0]`` stuck at 1 in ``negative_count > 3'd3`` of
       ``ssm_six_term_prepare``.
     - none
     - None in the design. A three-bit count is above 3 exactly when its bit 2 is 1, so bit
       0 does not change the comparison.
     - equivalent, so no run can fail on it. Survivor 8 in run mut-tile-1

Findings on the operand rooms
-----------------------------

The registered operand rooms were reviewed from the requirements and the change alone,
cycle by cycle, for full credit, back-pressure on one tile while a beat is broadcast, a
change of K and a reset in mid-traffic. Back-pressure on one tile and the change of K
raised nothing: the blocked tile's pending bit holds the head until its room returns, no
beat is lost or sent twice, and the state latency and the stall of a change of K are as
before. The findings that asked for a change follow.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The queue room untested. Tile mutants that drop ``queue_room_previous[1]`` or the
       ``+ 3'd1`` from ``queue_in_flight`` promise one beat more than the input queue holds,
       and the fifth beat overwrites the oldest. No run filled a queue, so both passed every
       run.
     - medium
     - A run whose sender breaks rule 3 of the operand order. The request and column beats
       of group g+2 follow the last pair beat of group g, to one tile, to three tiles in
       turn and to every tile, so that no column bank is free and the queues fill. Sent
       ahead of group g's last pair beats they stall the cluster, and a core reset must
       clear it.
     - queue room run of the bench. Both mutants fail it on the watchdog once the
       overwritten request beat blocks the queue, with the RTL's assertions left out
       (runs mutant-undercount-1 and mutant-promise-1, and cases
       ``ingress_queue_undercount`` and ``ingress_queue_promise_dropped`` of
       ``tests/check_bench_rejects.sh``)
   * - 26
     - K = 4 with rule 4 at its limit in 16 successive gaps, three request or column beats
       in each and each tile's six beats together. The queue room counts its last three
       promises as beats on their way, so it falls for a cycle once the first beat of a
       burst arrives. Each burst then costs the bus a cycle where none is free, and the
       next group starts 8 cycles late (6 with the beats in the last 16 gaps), 1.0039
       lane cycles an update.
     - medium
     - The input queue has five entries, the credit that the registered room needs for a
       beat in every cycle (commit d487e7b). Every group then starts on time.
     - dense order run of the bench, 1.0 lane cycles an update (run bench4 of the RTL
       checks); it failed with four entries (runs bench-cluster-2 and bench-tile-2)
   * - 27
     - One room for every kind, registered at the distributor: request and column beats
       also need pair buffer space, so with the sender ahead each costs a room round trip
       of four cycles. Three of them ahead of the last pair beat of a pair left that beat
       0 cycles of slack at K = 4, and three in every gap -1.
     - high
     - A pair room and a queue room, each registered, and a released pair entry or popped
       queue beat counted as free in the cycle it leaves. The last pair beat then has 9
       cycles of slack in every case (*Bloedite-SSM specification*, section Operand room).
     - ``make room-model``; dense order and sustained runs of the bench
   * - 28
     - The credit rule as first written counted four beats, the three promises and the
       input register, and left out the beat of the new promise.
     - medium (text)
     - The rule is given as an inequality with the new promise counted, as the RTL has it.
     - pair buffer overflow assertion in the sustained, mixed-K and stall runs on copies
       without the new promise or without the third promise (runs bench-bad2 and
       bench-bad3 of the RTL checks)
   * - 29
     - The slack of the refill was given as 10 cycles; the release updates the free count a
       cycle later than the text assumed, which left 8 with one room and no credit for the
       release.
     - low (text)
     - The release counts in its own cycle, and the text gives the cycles from release to
       refill and the 9 cycles that the model shows.
     - ``make room-model``
   * - 30
     - The room registers have no reset. In the first cycle of a reset they can hold a stale
       room, or X after power-up; the reason given first, that the tiles hold their rooms
       at 0 through the reset, is not exact, since the tiles' reset follows by a cycle.
     - low
     - No beat is presented, because the pending mask and valid registers clear at the
       same edge; this holds while the tiles' reset follows by less than the reset's
       length (one cycle against four). The comment and the specification say so.
     - core reset, AXI reset and both-resets runs of the bench, and the four-state reset
       check on the final netlists
   * - 31
     - Tile mutant ``rst_n`` stuck at 1 in the reset of ``op_pair_room`` (number 109 in run
       signoff-tile-7, 107 in signoff-tile-10), so a core reset leaves the pair room
       counting from its old promises.
     - none
     - None in the design. The pair buffer empties at the same edge, so the room rises
       during the reset, where the distributor presents nothing, and its stale promises
       only count beats that never come. After the reset a tile may admit its first pair
       beat a cycle or two earlier, a cycle that the interface leaves open.
     - operand room check of ``make bench-probe``, which finds either room of a tile not 0
       in a cycle after a reset edge. Case ``ingress_room_reset_ignored`` of
       ``tests/check_bench_rejects.sh`` drops the pair room's reset, and from registers at
       0 the core reset run fails in the power-on reset and in every later core reset.
       Survivor 107 in run signoff-tile-10

Lesser findings
---------------

* At K = 4 the weights fill the whole request beat, so K travels in ``op_kind``.
* One broadcast pair stream serves one K, so all tiles run groups of the same K at a time,
  and a tile flags a pair beat of another K.
* The tile's M6 drop depends on the top's M7 pitch, which is therefore fixed near 10 um and
  divides the tile pitch.
* Each tile column meets the bumps at another offset, so the top's IR analysis covers every
  instance.

Findings on the area recovery of release 1.1
--------------------------------------------

Three changes of release 1.1 were reviewed from the requirements, the specification and the
changes alone: the clock gates that synthesis infers for the tile's enable registers, with
their test enable and the scan chains stitched by gate group, the mapping that folds register
output inverters into the gates that read them, and the lane arithmetic of the lane attempt
(weight times x formed once, the sticky bit from the unshifted magnitude under a mask of the
leading zeros, one adder with a negation in each carry stage). The cases worked were shift
with gated groups, a reset in mid-traffic, a stalled tile, a change of K and the rounding
corners of the lane. Every case was run where a run could show it.

The bench passes all eleven runs with the candidate build's synthesized tile netlist (42,959
cells with 391 inferred gates) as every tile of the cluster, from unknown registers in the four-state simulator (run
review-gatemut-1). The same netlist beside each RTL tile, fed the RTL tile's inputs and
compared with it at all 169 output bits in every cycle from the first reset edge on, resets
included, differs in none (tb/gate/ssm_tile_shadow.sv, run review-gatemut-3). The reset,
stall and mixed-K cases raised nothing beyond the findings below. During a reset a gated
register with a synchronous reset loads at the second edge of the synchronized reset, as the
specification's two-edge minimum needs, because synthesis folds the reset into the gate's
enable and the gate's latch passes it while ``clk`` is low. Registers without a reset hold
behind their gate as they held behind their multiplexer. With ``state_out_ready`` or
``out_ready`` low, the egress and collection groups hold. Every stuck-closed gate of either
fails a run, and so does every stuck-open gate but those listed equivalent and the survivors
below. The column banks' groups hold K and the weights of
a group across a change of K, and their gate faults fail the sustained run. The register
phase mapping changes no register, and the scan flush reads the chains' parity from the
netlist, so the 50 inverters that it folds in the tile need no review beyond the
equivalence proof (r11-equiv-synth-1).

Weight times x and the single adder were worked through bit for bit. The 10-bit exponent
sums are the same modulo 2^10 in either order of addition. E4M3 has no infinity, and a BF16
weight that is infinite is not NaN, so the shared flags give the same special terms. The
negation after one adder equals the inversion of the total less one for every 39-bit total,
-2^38 included, which the sum never reaches. The sticky mask takes magnitude bit i exactly
when a shift by the leading-zero count moves it below the guard bit.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - Sequencer gate ``clockgate$_5`` stuck open (enable or test enable at 1). The
       ``final_distance`` register, which the RTL holds at 0 while no grant is given, loads
       0 - 1 and counts down from 15 round and round. A grant then waits until the count is
       below 4K, up to 16 - 4K cycles after an idle period (a cycle at K = 3 in cycle 65 of
       the core reset run on tile 0). Data, order and latency are unchanged and the
       sustained windows keep their rate, so every run of the bench passes (run
       review-gatemut-1), although the core reset run takes 3,096 cycles against 3,022.
     - medium
     - None in the design, since the netlist as built is proven equal to the RTL. The gate
       faults now run with the netlist beside each RTL tile as well, compared at the tile's
       outputs in every cycle.
     - shadow comparison of ``make gate-mutants``: the random stall run fails on
       ``state_in_grant`` (run review-gatemut-3). The equivalence checker rejects the
       faulty netlist at ``state_in_grant`` (run review-gatemut-equiv-1)
   * - 33
     - A gate that keeps the test enable that synthesis tied low holds its registers through
       shift, so their chain never flushes. The scan swap connects every inferred gate's
       test enable to ``scan_en`` and stops on any other net, and the flush passes at both
       levels (r11-gate-checks-2), but the bad cases of ``make gate-rejects`` had none of
       this kind.
     - low
     - Case ``scan_gate_test_enable_low``: the test enable of one column bank gate of the
       final tile netlist goes back to the tile's tie-low cell.
     - ``scripts/scan_flush_rejects.sh``: the tile flush of the final netlist fails on
       chains 1 to 3 (run review-flush-rejects-1). The cluster flush with this fault in the
       tile was not run.
   * - 34
     - The specification names only the lane clock gates. The tile's inferred gates, their
       sets of 4 to 16 registers, their test enable (``scan_en`` alone, so that capture
       with ``test_mode`` 1 and ``scan_en`` 0 follows the functional enables), the chain
       order by gate group, and why the reset's two-edge minimum still holds are not stated.
     - low (text)
     - Section Lane clock gates states the gates, their sets, their test enable and the
       reset's two edges; section Scan states the chain order by gate group.
     - text; the scan flush and the four-state reset check run on the final netlists
       (gate-checks-5)
   * - 35
     - Lane attempt, sticky mask position 12 (commit 5d87ce9): with bit 0 of its constant
       inverted the rounding drops magnitude bit 12 from the sticky bit when the sum has no
       leading zero. The attempt's record lists it as a survivor that the lane test does not
       reach. It is reachable. Two rotation terms below 2^34 and four input terms of 57,375
       x 2^19, all positive at one exponent, reach 4.498 x 2^35, over 2^37. It needs K of 2
       or more, since a BF16 state leaves bits 17 to 0 of a rotation term zero. The output
       sum stays below 2^36 (the partial sum below 2^33, two output terms below 2^34), so
       mask positions 11 and 12 act in the update roundings only.
     - medium
     - Test ``tb/ssm_lane_round_tb.sv`` (``make lane-round``): K = 2, token 0's FP32 state
       found with the reference model so that token 1's real sum is 0x21131BB000, with
       bit 37 set, guard bit 1 and bit 12 its only sticky bit.
     - passes on the release RTL (run review-lane-round-1) and on the lane attempt at
       56f68f8 (review-lane-round-2). It fails on the attempt with the survivor (output
       0x42044C6E against 0x42044C6F, review-lane-round-3) and on the patch
       ``lane_round_sticky_bit12`` (``make lane-round-rejects``, review-lane-round-rejects-1)
   * - 36
     - Lane 0 gate ``clockgate$_324`` stuck open: ``y_token``, ``y_column`` and
       ``y_value[31:24]`` load in every cycle. The collection reads them only in the cycle
       after ``y_valid`` rises, and ``y_valid`` loads with them. The other gates of both
       lanes' ``y`` registers are alike.
     - none
     - None. The fault is equivalent at the ports.
     - the equivalence checker proves the faulty netlist equal to the RTL (run
       review-gatemut-equiv-2), and the shadow comparison sees no difference (run
       review-gatemut-3). Listed in ``tb/gate/gate_mutants_equivalent.txt``
   * - 37
     - Egress gates ``clockgate$_310`` to ``_313`` stuck open: entry 3 of the egress queue
       loads the register for a first half in every cycle, so a beat that waits there while
       the next beat's first half is held leaves with that half. No run of the locked bench
       keeps a beat in entry 3 across the next beat's hold, and the shadow comparison, fed
       the bench's stimulus, cannot reach it either (run review-gatemut-8).
     - medium (bench)
     - None in the design. Egress stall runs beside the bench (``tb/gate/ssm_egress_stall.sv``,
       ``+egress_stall``): single-cycle readies after every tile's egress queue has filled.
     - the egress stall run catches all four and every fault of the queue's 32 gates
       (egress-stall-2 and -5); with it no gate fault of the release netlist survives
       (review-gatemut-11)

Faults on the inferred clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants of the bench come from the RTL, so the gates that synthesis infers bring none. Gate
faults are run on the synthesized tile netlist by ``scripts/gate_mutants.py`` (``make
gate-mutants``). It ties a gate's enable or test enable to a constant, runs the bench's
eleven runs and the two egress stall runs below with the faulty netlist as every tile, from
unknown registers, until one fails, and runs each survivor again with the netlist beside each
RTL tile, compared with it at the tile's outputs in every cycle
(``tb/gate/ssm_tile_shadow.sv``). State and output data are compared only while their valid
is 1, as the interface defines them. A fault that no run can see is listed with its reason in
``tb/gate/gate_mutants_equivalent.txt``, which names a register that each listed gate clocks.
Synthesis numbers its gates anew in each run, so the runner stops where a listed gate no
longer clocks its register, and the list is then read again against the new netlist. A
mutant list that names a register or a lane clock gate of the RTL, a list of harmless faults
whose gate clocks another register, and egress stall windows cut short each stop the runner
(``tests/check_gate_mutants_rejects.sh``, runs review-gate-mutants-rejects-1 and -2). A
test enable at 1 acts in function mode as the enable at 1, because the gate's latch takes the
OR of the two, so both give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - Run
     - Mutants
     - Caught by the bench
     - Caught by the shadow
     - Equivalent
     - Survive
   * - review-gatemut-1, -3, -9
     - 40 gates drawn with seed 1 from every unit (column banks, collection, pair buffer,
       ingress, egress, both lanes, sequencer and the two gates shared by two units), each
       stuck open, stuck closed and with its test enable at 1: 120
     - 116
     - 2
     - 2
     - 0
   * - review-gatemut-4, -5, -7, -8
     - every one of the 391 gates of the first candidate's netlist stuck open, the bench's
       eleven runs only
     - 370
     - 1
     - 16
     - 4
   * - egress-stall-5
     - the 32 gates of the egress queue, stuck open and stuck closed: 64
     - 64
     - 0
     - 0
     - 0
   * - review-gatemut-11
     - every one of the 391 gates of the release netlist, stuck open, stuck closed and with
       its test enable at 1: 1,173
     - 1,139
     - 2
     - 32
     - 0
   * - review-gatemut-12
     - the same 1,173 on the routed release tile, with its scan flops, test enables on
       ``scan_en``, clock tree and repair buffers
     - 1,139
     - 2
     - 32
     - 0

Stuck closed, every gate fails the bench, mostly the sustained run, since its registers never
load. Stuck open, a gate fails the bench wherever its registers are read after a cycle in
which the RTL holds them. In review-gatemut-11 the workload run caught 921 faults, the random
stall run 120, the queue room run 90 and the egress stall run the last 8. The faults shown
equivalent, each with its reason in ``tb/gate/gate_mutants_equivalent.txt``, are the lanes'
``y`` registers (read only in the cycle after ``y_valid`` rises, proven for
``clockgate$_324`` by the equivalence checker), the egress register for a first half
(finding 23), the collection entry (0, 0), which is drained at the edge after its write, and
the entries (3, 3) and (3, 7), each lane's last write of a K = 4 group, which keep their
value until the group has drained, each with its enable and its test enable at 1. The
enable faults passed the shadow comparison in all eleven runs on the first candidate's
netlist (review-gatemut-7 and -8); in review-gatemut-11 the listed faults passed all thirteen
runs of the bench and were not run beside the RTL tiles again. The sequencer's
``final_distance`` gate (``clockgate$_5``) open passes every run of the bench and fails the
shadow comparison at ``state_in_grant`` in the stall run; the equivalence checker also finds
it (review-gatemut-equiv-1).

The egress stall runs answer the four survivors of review-gatemut-8, ``clockgate$_310`` to
``_313`` stuck open: the low 64 bits (the first half) of the egress queue's entry 3. Open,
the entry loads the register for a first half in every cycle, so a beat that waits in entry 3
while the next beat's first half arrives leaves with that half. No run of the bench keeps a
beat waiting in entry 3 across the next beat's hold: once it raises ``state_out_ready`` the
queue drains a beat a cycle, faster than beats arrive. ``tb/gate/ssm_egress_stall.sv`` is
bound into the bench and, with ``+egress_stall``, holds ``state_out_ready`` of every tile in
windows during the stall run. The readies stay low for 128 cycles, so that each tile's egress
queue fills and its credits are spent, and then rise for single cycles, twelve times, 9 to 40
cycles apart. Each such cycle lets one beat leave and one new beat in, so every queue entry
holds a beat while the next beats' first halves arrive. The bench's scoreboard checks every
beat. A run in which a tile's single-cycle readies take fewer than 200 beats, or which ends
before all eight spacings have had a window, fails. Both runs (``+test=stalls
+egress_stall``, seeds 1 and 2) pass on the RTL cluster in the simulator and in Verilator
(egress-stall-1 and -9) and on the unchanged netlist, and catch ``clockgate$_310`` to
``_313`` stuck open at cycle 572, with the netlist as every tile and beside the RTL tiles
(egress-stall-2 to -4). Of the 64 faults on the queue's 32 gates the locked stall run catches
60 and the egress stall run the other four (egress-stall-5); the egress stall run alone
catches all 64 in its first window (egress-stall-6).

One run was not a result and was repeated. In review-gatemut-4 the disk filled after 38
mutants, and a log cut short counted ``clockgate$_38`` as caught. The runner now removes each
mutant's build and refuses a run without the bench's verdict, and review-gatemut-8 judged
that gate again. Not run: faults at the top, which infers no gates.

Findings on ECO 1
-----------------

ECO 1 (saturating overflow) was reviewed from the requirements, the specification and the RTL
patch alone. The cases were worked through section Fused sum, section ECO 1 and the patched
rounding, and the method of the ECO through the routed tile of release 1.1. Overflow of the
real and the imaginary update and of the output sum in either sign, a sum that rounds up to
2^128, the BF16 rounding of 0x7F7FFFFF, 0x7F7F7FFF, 0x7F7F8000, 0x7F7E8000 and 0x7F7F8001, a
saturated state carried through four tokens, where it saturates again, cancels to +0 and meets
a zero factor, with C at its largest on all 32 pairs, and infinities and NaN beside an
overflow gave the specified results and raised nothing. Findings 38 and 39 were also run, on
the patched lane in Verilator with a copy of the model that saturates and on the cluster bench
in the simulator, and these runs are not in the run table. The cone and slack figures of
findings 40 to 43 are read from the synthesized netlist of the patched RTL, the routed tile of
run r15-build-1, the timing reports of run signoff-tile-13 and the cone matching of
``scripts/eco_cones.py`` as it stands, run on those two netlists. No ECO'd tile existed to run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - A sum that flushes to zero with a biased exponent of -1 saturates instead. K = 1,
       state 0x00001F80 and a = 0x00001F80 (2^-64 each) give a real sum of 2^-128, which
       flushes to 0x00000000 and BF16 0x0000. The patched rounding tests the eight exponent
       bits of the rounded word, which are 0xFF for an exponent of -1, ahead of the flush,
       and gives 0x7F7FFFFF and 0x7F7F (0xFF7FFFFF and 0xFF7F against 0x80000000 and 0x8000
       with a = 0x00009F80). A biased exponent of -2 that rounds up does the same. State and
       a of 0x17801F80 give 2^-128 - 2^-160 and 0x7F7FFFFF, and state 0x00001F35 with a =
       0x00001FB5 give FP32 0 and BF16 0x7F7F, where only the BF16 rounding carries. In the
       output sum, h're = 2^-64 and Cre = 2^-64 give y = 0x7F7FFFFF against 0. Release 1.1
       gives zero in every case.
     - high
     - Saturate only a sum that is not in underflow, in the FP32 and the BF16 result. Taken
       from the unrounded word and the rounding decision, as the BF16 select already is,
       the test also stays off the end of the incrementer. Both forms passed the cases
       above and a sweep of the rounding over every exponent and shift.
     - bench run saturate, flush case: sums with exponents from -126 down to -156, -128
       (a biased exponent of -1) among them, in the update and the output sum, both signs
       (signoff-eco1-tile-5). The special run with a saturating model catches it at seeds
       2, 3 and 4 but passes at seed 1, the seed that the bench uses by default. The
       saturation test now excludes underflow and is taken from the unrounded word
       (``eco/eco1-rtl.patch``)
   * - 39
     - The ECO carries no model or bench patch. With the frozen model the special run fails
       on the patched RTL at its first overflow (tile 0 state beat 190 in cycle 842, with
       0xFF7FFF7F7F7F in bits 63 to 16 against 0xFF80FF807F80), and ``saturate``, which the
       ECO's design files list as a run, is an unknown test of the frozen bench.
     - high (bench)
     - A bench patch in which the model's rounding step and its BF16 rounding saturate as
       section ECO 1 states, and the saturate run.
     - ``eco/eco1-model.patch`` and ``eco/eco1-bench.patch``; every run of the patched bench
       on the patched RTL passes, saturate included (signoff-eco1-tile-5), and the patched
       bench fails on release 1.1's netlist (eco1-bench-on-release)
   * - 40
     - A register whose next state changes is left out of the cone copy. There are 1,538
       in the tile, the bits below the sign of ``loop4_state`` (124), ``partial_bank``
       (992) and ``y_value`` (62) in the lanes, and in the egress those of the first half
       (60) and of bits 127 to 64 of the head register (60) and the four queue entries
       (240), which load the lanes' BF16 state at the same edge as L4. The sign bits keep
       their next state. With the egress left out, K = 1, state 0x00007F7F and a =
       0x00007F7F give 0x7F7FFFFF in L4 and in y, but the state leaves as 0x7F80. With only
       the queue entries left out, the beat is right while ``state_out_ready`` is high and
       wrong when it waits behind the head. With ``y_value`` left out, an output sum that
       overflows on pair 31 gives 0x7F800000 against 0x7F7FFFFF. With a bank entry (t, c)
       left out, an overflow on pair n comes back as infinity on pair n+1.
     - high
     - The cone matching of ``scripts/eco_cones.py``, run on the patched synthesis and the
       routed tile, finds exactly these 1,538 and leaves none undecided. The patched
       synthesis has the same 9,177 register names as release 1.1 and the same 393 gate
       groups. With the corrected saturation test of finding 38, the exponent's upper seven
       bits keep their next state too, and the matching finds 1,104 (eco1-build-1).
     - equivalence proof of the final netlist against the patched RTL (eco1-equiv-1); bench
       run saturate on every tile and lane, with overflow in each rounding at K = 1 to 4
       (signoff-eco1-tile-5). A saturate run with ``state_out_ready`` held low, so that
       such beats wait in each queue entry, was not written
   * - 41
     - Old cells removed as a cone rather than by load. In the routed tile 2,718 cells lie
       in the cones of the 1,538 registers, and 69 of them also drive other logic: the
       enables of the 32 egress queue gates, the queue pointers and count, the egress valid,
       the lower halves of the head register and the queue entries, the sign bits, and 13
       buffers and inverters on lane register outputs that also feed a scan input
       (``rebuffer2759``, from lane 1's ``loop3_leading_zeros[6]``, reaches the scan input
       of another ``loop3_leading_zeros`` flop through ``fanout3151``). Removing the cone
       cuts those chains and the egress control.
     - medium
     - Remove only cells left without a load, repeated until none remains, and keep every
       register.
     - scan flush of the ECO'd tile (16 chains) and of the cluster (136 chains), and the
       four-state reset check (eco1-checks-1); equivalence proof of the final netlist
       (eco1-equiv-1)
   * - 42
     - A copied cone added to a register's data net without disconnecting the old driver,
       or old cells left in place. With two drivers on the real part of ``loop4_state``, the
       old cone drives 0x7F800000 and the new one 0x7F7FFFFF at the first overflow, so bits
       23 to 0 fight. Layout and netlist agree, so LVS and DRC pass. Left in place, the
       2,649 cells that only the old cones use still load the lane registers and toggle
       with the lane.
     - medium
     - Disconnect each changed data net from its old driver before connecting the copy,
       and remove the cells left without a load.
     - equivalence proof of the final netlist (eco1-equiv-1); sign-off's gate-level
       bench, saturate included, on the ECO'd netlist (signoff-eco1-tile-5); the cone
       finder refuses a netlist with two drivers on a net (``make eco-cones-check``). A
       check of the final netlist for cells without a load was not written
   * - 43
     - The copied cells miss timing. At SS the changed registers had 51.1 ps of slack at the
       egress head, 61.8 ps at the queue, 62.2 ps at the first half, 66.3 ps at L4 and 171
       and 175 ps at the bank and ``y_value`` (signoff-tile-13), and the hold slack at FF
       from the queue to the head is 31.5 ps. The patch adds an AND of the eight exponent
       bits after the incrementer and a select to each rounding. The routed cones held 811
       SLVT cells of 2,718. The 1,356 cells that the cone matching copies have none (688
       LVT, 668 RVT), its new nets drive up to 27 loads, and it adds up to 31 loads to a net
       of the routed tile. New cells placed before the old ones are removed land away from
       their registers.
     - medium
     - The saturation test from the unrounded word (finding 38). Old cells removed before
       the new ones are placed, then setup, slew and fanout repair of the new cells within
       the 25% SLVT limit, and hold repair of the routed nets.
     - sign-off of the ECO'd tile, setup +23.7 ps at SS and hold +16.1 ps at FF against
       release 1.1's +22.5 and +16.1 (signoff-eco1-tile-5); SLVT share 15.39%, flat timing
       at the cluster with the ECO'd tile (eco1-checks-1)
