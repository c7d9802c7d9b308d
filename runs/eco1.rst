ECO 1: saturating overflow
==========================

ECO 1 makes every fused sum and the state rounding saturate at the largest finite value in
place of an infinity (*Bloedite-SSM specification*, section ECO 1: saturating overflow). It is
carried on release 1.1's routed tile (run r15-build-1). The frozen RTL, constraints, flow and
bench are unchanged, and the top keeps release 1.1's layout (run r16-build-1).

The patch
---------

``eco/eco1-rtl.patch`` changes the rounding stage (``ssm_sum_round``), the one module of all
three roundings. A finite sum saturates when its exponent exceeds 254 before rounding, or when
the rounding carries an exponent of 254 into 255. The carry is taken from the unrounded word
and the rounding decision, ahead of the incrementer, and an exponent below zero, whose low
bits also read all ones, flushes as before. The BF16 result saturates when the FP32 word
saturates or its own rounding carries into exponent 255. A SAT proof in Yosys showed this form
equal to the plain test on the rounded word (``!underflow & &rounded[30:23]``), and a copy
with ``!word[23]`` inverted failed it.

The first patch tested ``&rounded[30:23]`` without excluding underflow, so a sum with a biased
exponent of -1, or -2 rounding up, saturated where it must flush (*Bloedite-SSM design
review*, finding 38). The equivalence checker proved that layout equal to that RTL, which
shows that the proof cannot stand in for the bench's cases. The layouts of the trials below
marked "first patch" carry that fault and were not signed off.

The cones
---------

``scripts/eco_cones.py`` compares the netlist of the routed tile with the netlist synthesized
from the patched RTL. Synthesis restructures more than the changed module: 5,181 of the 9,177
registers have a next-state cone of another structure than the routed tile's. Each net gets a
structural key (buffers transparent, inverter pairs cancelled, like pins in any order). Random
simulation of 2,048 vectors proposes pairs of equal nets and the SMT solver proves each pair,
in order from the registers, so that proven nets are shared by later proofs. The registers
whose next state is not proven equal are the changed ones. Their cones are copied from the
synthesized netlist down to nets that the layout already has.

From run eco1-build-1 (``build/eco1/ssm_tile/cones/report.json``):

===============================================  ========
registers                                        9,177
registers whose cone differs in structure        5,181
nets to match                                    26,568
nets proven equal to a layout net                22,478
solver checks (unsat, sat)                       22,543, 8,182
registers whose next state changed               1,104
cells copied                                     752
bank nets driven by the copy in place of old     177
register inputs moved                            155
===============================================  ========

The changed registers are the bits below the sign and the exponent's upper seven of each
result: ``loop4_state`` (96), ``partial_bank`` (768) and ``y_value`` (48) in the two lanes,
and the egress's ``queue_data`` (128), ``state_out_data`` (32) and ``first_half`` (32). The
solver found 224 of the first patch's changed registers that random simulation showed equal,
which is why every proposal is proven. ``make eco-cones-check`` runs the finder on small
netlists, among them a change that random simulation misses and inputs that it must refuse.

Where every load of a layout net, through its buffers, is a changed register that takes the
same new net, the copy drives the old net in place of its old driver (177 nets, most of them
the partial-sum bits into the 16 bank entries and ``y_value``), so the buffer tree and its
wires stay. Elsewhere the register's input moves to the new net.

The stage
---------

``flow/steps/functional_eco.tcl`` (``make eco1-tile``) reads release 1.1's database and
sign-off's parasitics, adds the new cells and nets, moves the register inputs, and removes
every gate left without loads (434 cells), then the gates before them in turn. Each new cell
starts at the mean place of the cells that it connects, twelve times over, and the legalizer
then moves new cells alone, with every release cell locked. Repair sizes and buffers the new
cells alone on the estimate from placement, with every release cell held, and the changed
nets are routed again and extracted as sign-off extracts. A round of repair on that
extraction, without the steps that would touch the clock tree, and a second routing of what
it changed end the stage. Setup and hold in ps, at SS and FF, on the stage's timer:

============================================  ======  =====
point                                         setup   hold
============================================  ======  =====
release 1.1, estimate from placement          +9.7    +14.4
placed patch, estimate from placement         -119.3  +14.4
new cells repaired, estimate from placement   +9.7    +14.4
routed patch, extracted                       +19.7   +16.1
after repair of the routed patch, extracted   +23.1   +16.1
============================================  ======  =====

The routed patch read 10 ps better than the placed estimate, as release 1.1 does (+22.5 ps at
sign-off against +9.7 ps estimated).

Trials
------

Each trial ran the stage on release 1.1's tile with ``NUM_CORES=4`` (trials 1 to 3 with 8),
from the working tree of commits 3318eaa to 7000333. Setup and hold are the stage's own, on
the extraction, at its end.

=============  ===========  ====================================================  ======  ======  =====
run            patch        change                                                setup   hold    added
=============  ===========  ====================================================  ======  ======  =====
eco1-trial-1   first        repair of every cell on the placed patch              +20.4*  +10.0*  952
eco1-trial-2   first        no repair before routing, repair on the routed patch  +0.7    +16.9   952
eco1-trial-3   first        cones copied where a layout net is deeper             -3.2    +16.9   1,356
eco1-trial-4   first        full reuse, repair aimed at +23 ps                    -2.1    +16.1   956
eco1-trial-5   first        depth-bound reuse, repair aimed at +23 ps             +22.2   +16.1   1,356
eco1-trial-6   plain test   depth-bound reuse                                     -43.2   +14.3   1,378
eco1-trial-7   final        depth-bound reuse                                     -20.7   +16.1   1,408
eco1-trial-8   final        old bank nets driven by the copy                      -21.1   +16.1   1,408
eco1-trial-9   final        full reuse, bank nets driven by the copy              +20.9   +15.3   754
eco1-trial-10  final        depth-bound, new cells repaired before routing        +23.5   +13.9   1,408
eco1-trial-11  final        full reuse, new cells repaired before routing         +23.1   +13.9   754
=============  ===========  ====================================================  ======  ======  =====

The figures marked * are trial 1's after routing the patch, before its last round, whose end
was not kept. Trial 1 resized 17,566 cells of the release in one sizing step before routing, since repair
on a placed estimate takes every path as failing, and so was dropped. Trials 2 to 4 left the
new cells at synthesis's sizes, and repair on the routed patch changes few cells a step: the
new cells drove whole register banks (122 ps through an ``AO32x1`` into 17 loads in trial 8).
Repairing the new cells alone before routing, with the release held, took trial 11 to +23.1 ps
with the fewest cells, and the stage keeps that form.

Sign-off run signoff-eco1-tile-1, on trial 11's layout with a threshold limit still in the stage, failed
``frozen`` on ``clock_tree``: 30 of the release's clock gates had gone from SLVT to LVT. The
stage now leaves the share of SLVT cells to the project's check and runs repair without its
last steps. Run signoff-eco1-tile-2 read 182 such swaps before the limit was taken out, and run
signoff-eco1-tile-3 passed every check of the logic, timing and layout groups.

Against release 1.1
-------------------

``[frozen]`` of ``signoff/ssm_tile_eco1.toml`` against release 1.1's final DEF, run
signoff-eco1-tile-3: ports, pin shapes and order, outline and clock tree unchanged.

=================  ======  =====  ===================================================
figure             value   bound  reason
=================  ======  =====  ===================================================
cells added        823     1,000  the copied cones and the buffers that repair gives them
cells removed      434     600    gates of the release left without loads
cells resized      6       50     repair of the routed patch
cells moved        0       0      release cells held while new ones are placed
nets rerouted      1,778   2,500  nets of new and removed cells, moved inputs, repair
=================  ======  =====  ===================================================

The top's ``[frozen]`` keeps every item, its wires on M1 to M9 and vias too, with every
figure 0 (run signoff-eco1-cluster-frozen). Its stage (``flow/steps/eco_top.tcl``) reads release
1.1's DEF against the patched tile's abstract and writes it again with no edit. The DEF
differs from the release's only in the writer's header and the order of the fence groups'
members. The tile's abstract is that of release 1.1, line for line.

Checks on the patched layouts
-----------------------------

* Equivalence of the patched tile's final netlist to the patched RTL: EQUIVALENT in 32 s
  (eco1-equiv-1, ``make equiv-eco1-ssm_tile``).
* ``make eco1-checks`` without ``top-ir``, which waits for the tile's whole sign-off run
  (eco1-checks-1): scan flush of 16 chains (tile) and 136 (cluster), the four-state reset
  check, clock trees, SLVT share 15.39% (tile) and 23.91% (top), flat timing and the tile's
  own timing at every mode and corner, and the bad cases of each, all pass.

Not run here: the whole sign-off of either level, DRC of more than the default windows,
``make views`` and ``make signoff``, whose records are under Release 1.2.
