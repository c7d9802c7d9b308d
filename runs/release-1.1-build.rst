Release 1.1 candidate build
===========================

Both levels were first built to GDS with two area recoveries together: clock gates that
synthesis infers for enable registers (runs cg-synth-1 and cg-place-1) and the register output
phase mapping after synthesis (runs phase-synth-1 and phase-place-1), in the tile outline
derived again from the resulting netlist (runs ``r11-*``, the sections up to Cells by class). The
lane arithmetic changes and the top's hold repair with the kit's delay cells then came in,
and the outline was derived once more (runs r12-build-1 to r15-build-1, section Final
candidate). Every step ran with ``NUM_CORES=4``.

Synthesis
---------

The tile takes both changes (run r11-synth-1). Once the gates have replaced the hold
multiplexers, few inverters at register outputs are left for the phase mapping to fold, and
it takes 50 of them.

=======================================  ============  ============  ============
Tile (``ssm_tile``)                      release 1.0   gated         gated, mapped
=======================================  ============  ============  ============
synthesized cells                        52,791        42,959        42,909
registers                                9,177         9,177         9,177
inferred clock gates                     0             391           391
inverters                                10,819        6,844         6,794
inverters at register pins               6,244         2,581         2,531
synthesis area estimate, um2             7,378.0       6,538.9       6,538.1
=======================================  ============  ============  ============

At the top both were tried, and neither is kept:

- The mapping, run on the top with inferred gates (run r11-synth-2), removed 157 inverters
  whose only readers were the tiles' ``op_data`` pins and dropped their wire declarations,
  because it read only the kit's cells as readers. The equivalence checker rejected the
  netlist (run r11-equiv-synth-2, exit 3, a name used before its declaration). The mapping
  now treats every net that a block instance or an assignment reads like a port. On the
  tile its output is unchanged. On the top without gates it folds 13 inverters, and the
  checker proves that netlist (r11-equiv-synth-5), which is too little to add a step, so
  ``PHASE_MAP_LEVELS`` stays at the tile. The top's hold multiplexers load from ports and
  tile outputs, whose complement is not at hand.
- The inferred gates at the top (100 gates for 1,578 bits) placed well (run r11-place-2,
  +52.4 ps, 23,809 cells as placed), but the clock tree failed (run r11-cts-1). The
  registers behind one gate lay up to 120 um apart in the strips, and the tree builder left
  each gate to drive its sixteen registers unbuffered. The east tap's tree reached 129.9 ps
  of slew at a register and 32.5 ps of skew, and hold repair stopped at its buffer limit
  after 7,095 buffers with -28.8 ps left, on scan links and ports into the gated groups.
  Synthesis now infers gates in the tile only (run r11-synth-3: 13,282 cells at the top, as
  in release 1.0).

The equivalence checker proves the mapped tile netlist (r11-equiv-synth-1, 53 s) and the
top without gates (r11-equiv-synth-4, 2 s).

Outline
-------

The floorplan's estimate at 62% starting utilization with scan flops and taps is 112.86 um
(r11-synth-1: 6,538.1 um2 of cells, 669.0 um2 for the scan swap, 4.5% placement growth, whole
row pairs), against 118.80 um for release 1.0. ``tile_outline`` is 112.86 um, which is
12,737.4 um2 against the locked limit of 14,113.6 um2. Placement reached 61.83% (run
r11-place-1) and 61.53% in the final build (r11-trial-scan-1).

The cluster follows from the tile's LEF, and each figure that depends on it is already
derived by the scripts. Only the bump feed points in the cluster's sign-off configuration
are written from a build, by ``scripts/bump_sources.tcl``, and they were written again.

=======================  ===============================================  ==================  ==================
item                     derived from                                     release 1.0         release 1.1
=======================  ===============================================  ==================  ==================
tile outline             ``tile_outline``, set from the printed estimate  118.80 um           112.86 um
tile pitch, east-west    tile plus 10 um, down to the 0.432 um grid       128.736 um          122.688 um
tile pitch, north-south  tile plus 10 um, down to 2.16 um row pairs       127.44 um           120.96 um
channels                 the pitches                                      9.94 and 8.64 um    9.83 and 8.10 um
strips                   placed area of their cells at 50%                20.3 to 21.6 um     20.3 to 21.6 um
cluster die              strips, array and channels                       570.24 x 293.76 um  546.05 x 280.80 um
M7 strap pitch           near 10 um, dividing the east-west pitch         10.728 um           10.224 um
bumps                    40 um grid centred on the die                    14 x 7              13 x 7
M6 band in the tile      grown until 600 tracks are free                  600 tracks          600 tracks
clock trunk and pins     tile boxes, rows, columns and channel centres    derived             derived
=======================  ===============================================  ==================  ==================

The tile's port budgets (*Tile port budgets*) assume the farthest tile within
about 450 um of its strip. The far column now starts about 368 um east of the west strip
(386 um at release 1.0), so the budgets were left as they are.

Layouts
-------

Two passes came first. The first (r11-place-1 to r11-eco-3) found two faults in the flow.
The ECO stopped when the SLVT limit tried to swap a clock gate that the tree had resized to
SLVT and held (r11-eco-1). With dont-touch cells left out, the limit stopped at 24.0% of its
own count while the layout held 24.61% (r11-eco-2), so the gates now count in the share but
are not swapped. The second pass (r11-place-4 to r11-eco-5, commit a713d4f) rebuilt both
levels with that fix, and its stages before the tile's ECO were identical to the first.

That build held 5,174 hold buffers a tile, 3,119 more than release 1.0, and 3,440 of the
4,009 that its clock-tree stage added sat on scan inputs. The scan chains were stitched by
location alone, so most links joined registers behind different gates and saw the skew
between them, and the flow repairs hold to 15 ps on the functional clock with ``scan_en``
free. The chains now take the registers of each gate group one after another, where the
first of them stands (commit ddb4e12). The clock-tree stage then added 1,559 hold buffers,
and the tile lost 2,583 cells as placed. The chains keep their columns and lengths (16 of
at most 574 flops), and the top, which has no gate groups, is stitched as before.

Slack is each stage's own report: slow corner for setup and fast for hold, 5% derates, 25 ps
setup and 10 ps hold uncertainty, ideal clocks at placement. Cells include taps, except on
the sign-off line, which gives the cells as placed. The last column is the a713d4f build.

=====================  ======  ========  =======  ========  =======  ===================
Tile (``ssm_tile``)    cells   area um2  util. %  setup ps  hold ps  a713d4f setup, hold
=====================  ======  ========  =======  ========  =======  ===================
placement              46,979  7,540.0   61.53    +23.4     -1.3     +22.3, -1.8
clock tree             48,823  7,698.2   62.82    +16.7     +15.0    +15.8, +14.8
routing                49,126  7,713.8   62.95    +19.6     +15.0    +46.3, +15.0
ECO                    49,760  7,763.5   63.35    +28.3     +16.0    +55.8, +15.0
sign-off slack, quick  48,116                     +28.8     +16.0    +59.4, +15.0
=====================  ======  ========  =======  ========  =======  ===================

=============================  ======  ========  =======  ========  =======  ===================
Cluster top (``ssm_cluster``)  cells   area um2  util. %  setup ps  hold ps  a713d4f setup, hold
=============================  ======  ========  =======  ========  =======  ===================
placement                      39,068  3,868.7   70.62    +59.7     +5.9     +61.5, +7.9
clock tree                     41,100  4,056.6   70.74    +10.2     -5.1     +5.8, -10.9
routing                        43,032  4,838.7   71.26    -25.6     +5.8     +24.6, +5.0
ECO                            45,192  5,002.9   71.37    +27.2     +6.2     +30.6, +5.3
sign-off slack, quick          33,613                     +26.7     +6.2     +30.7, +1.9
=============================  ======  ========  =======  ========  =======  ===================

Both levels routed with no router violation. Global routing of the tile left 31 gcell edges
over the adjusted capacity and none over the real one (47 in the a713d4f build). At the top
34,198 edges were over the adjusted capacity (35,362 in the a713d4f build and 33,912 at
release 1.0), all with free tracks.

The tile's worst setup path runs from the sequencer's operand registers (``issue_x``,
``issue_b``) into a lane's ``loop1_input`` through the input-term adders, in both builds. The
routing stage's repair ended 27 ps lower in the final build than in the a713d4f build, and
the ECO did not recover it, so the tile has 28.8 ps at sign-off against 59.4 ps. The top's
route stage missed by 25.6 ps and its ECO closed at +27.2 ps, as the flow does at release
1.0. Its worst setup path is ``op_data`` into the distributor's entries. The a713d4f build
gave the top only +1.9 ps of hold at sign-off, in shift mode at FF from ``op_data[55]`` into
``u_distributor.entry_data[55]``, against +6.2 ps in the final build, so that margin moves by
a few picoseconds with the placement of the top.

Cells by class
--------------

Cells as placed on the final layouts, from ``scripts/cell_classes.tcl`` (without the sign-off
count, since no whole sign-off ran).

===============================  ========  ============  ========  =======  ===========  =======
class                            tile 1.0  tile a713d4f  tile 1.1  top 1.0  top a713d4f  top 1.1
===============================  ========  ============  ========  =======  ===========  =======
logic                            43,010    32,812        32,878    8,953    8,953        8,953
registers                        9,177     9,177         9,177     4,316    4,316        4,316
clock gates and muxes            2         393           393       4        4            4
clock-tree buffers               420       328           272       295      282          276
hold buffers                     2,055     5,174         2,565     8,080    9,536        8,402
setup-repair buffers             2,695     1,991         1,827     8,892    7,728        6,171
port buffers                     468       468           468       2,784    2,717        2,747
slew, fanout and length buffers  409       344           524       1,195    823          2,684
ties and patch cells             12        12            12        52       52           52
cells as placed                  58,248    50,699        48,116    34,579   34,419       33,613
===============================  ========  ============  ========  =======  ===========  =======

==============================  ===========  =========  ===========
figure                          release 1.0  a713d4f    release 1.1
==============================  ===========  =========  ===========
cells as placed, whole cluster  500,563      440,011    418,541
tile die area, um2              14,113.4     12,737.4   12,737.4
cluster die area, um2           167,513.7    153,330.8  153,330.8
tile SLVT share                 24.00%       24.00%     24.00%
top SLVT share                  23.90%       23.28%     22.91%
==============================  ===========  =========  ===========

The cluster is still over the statement's 330,000 cells as placed. The tile reached the
ECO's SLVT limit of 24.0% with no cell kept for slack, so a lower limit would be met there,
at the cost of some of its 28.8 ps.

Checks
------

The checks below ran on the final build. On the a713d4f build the same checks passed, with
the figures given in the run table (r11-equiv-final-1, r11-so-tile-quick-3,
r11-so-cluster-quick-2, r11-floorplan-checks-1, r11-slvt-1, r11-gate-checks-1,
r11-clock-trees-1 and r11-bump-table-1), except flat timing. There the two functional
sessions passed (+30.7 ps setup at SS, +5.5 ps hold at FF), but the slow shift session was
still running after 28 minutes and was stopped (r11-flat-timing-1). The flat check holds the
test enable of every clock gate at 0 in shift mode. It did so one pin at a time, and each
command propagated the constants again over every pin held before it, which with 3,144
gates grows with the square of their number. The pins are now held in one command.

======================  =====================================================================  ==========================================================
run                     what                                                                   result
======================  =====================================================================  ==========================================================
r11-equiv-final-2       ``make equiv-ssm_tile`` and ``equiv-ssm_cluster`` on the ECO netlists  EQUIVALENT, 81 s and 41 s
r11-so-tile-quick-4     ``signoff run --only slack,electrical`` on the tile                    PASS, +28.8 ps setup, +16.0 ps hold
r11-so-cluster-quick-3  the same on the top                                                    PASS, +26.7 ps setup, +6.2 ps hold
r11-floorplan-checks-2  ``make check-floorplan-ssm_tile`` and ``-ssm_cluster``                 pass at both levels
r11-slvt-2              ``make slvt-share-ssm_tile`` and ``-ssm_cluster``                      24.00% and 22.91%, pass
r11-gate-checks-2       ``make gate-checks``                                                   pass, bad cases rejected
r11-clock-trees-2       ``make clock-trees``                                                   pass, ``axi_clk`` 4.4 ps from ``clk`` at SS, 16.4 ps at FF
r11-bump-table-2        ``make bump-table``                                                    91 bumps (46 VDD, 45 VSS) in 13 columns and 7 rows
r11-flat-timing-2       ``make flat-timing tile-timing``                                       pass, flat +26.7 ps setup, +6.2 ps hold; tile +28.8, +16.0
r11-timing-rejects-1    ``make timing-rejects``                                                each check rejects its bad input
======================  =====================================================================  ==========================================================

Not run
-------

No whole sign-off ran, so power, IR drop, DRC, LVS, the bench on netlists and the RTL
check of the new netlists are not known for this build, and ``make cell-classes`` (which
compares with a whole sign-off's count) was replaced by the script run directly. Top IR and
the hand-off views were not run.

Final candidate
---------------

Run r12-build-1 added the lane arithmetic changes (attempt 3 of *Area recovery*), the top's
hold repair after the tree with the kit's delay cells, the top's trunk nets marked as clock
nets (attempt 4) and an SLVT target of 15% for the tile's ECO. The tile closed at +18.8 ps
in the ECO with 13.9% SLVT and 45,119 cells as placed, and signed off (run signoff-tile-12,
24.40 mW against 36.26 mW at release 1.0). Two results sent it back:

- The smaller netlist started at 58.73% in the 112.86 um outline, outside the 61 to 63% of
  the floorplan check.
- At the top the tree stage left 1,186 hold cells, but the route stage read the paths from
  the state-in registers into the tiles about 45 ps later than before (its repair started
  at -131.8 ps against -87.5 ps in r11-route-2) and inserted 5,889 setup buffers and 3,738
  hold buffers. Marked as clock nets, the trunk's nets are priced on the clock layers after
  the tree and on the global routes after routing, and the two disagree.

Without the delay cells the top kept 11,533 setup and 8,010 hold buffers (r13-build-1). With
the delay cells and the trunk left as signal nets, the route stage needed no setup buffers
and the top held 31,167 cells as placed (r14-build-1), so the marking was dropped and the
delay cells kept.

The outline was then derived again. With placement growth of 3.4%, as measured on
r12-build-1, the floorplan's estimate at 62% is 110.70 um, and the outline is 110.16 um, one
row pair under it, where the estimate gives 62.3%. The placed tile starts at 62.47% there
(7,286.6 um2 over 11,664.0 um2, run r15-build-1).

====================  ===========  ===========  ===========
figure                release 1.0  r11 build    r15-build-1
====================  ===========  ===========  ===========
tile outline, um      118.80       112.86       110.16
cluster die, um       570.24 x     546.05 x     535.68 x
                      293.76       280.80       276.48
tile pitch, um        128.736 x    122.688 x    120.096 x
                      127.44       120.96       118.800
channels, um          9.94, 8.64   9.83, 8.10   9.94, 8.64
M7 strap pitch, um    10.728       10.224       10.008
bumps                 98           91           78
tile placed, %        61.15        61.53        62.47
tile ECO setup, ps                 +28.3        +21.8
top ECO setup, ps                  +27.2        +21.4
top ECO hold, ps                   +6.2         +5.1
tile SLVT after ECO   24.0%        24.0%        15.0%
top SLVT after ECO    23.9%        22.9%        24.0%
tile cells as placed  58,248       48,116       45,615
top cells as placed   34,579       33,613       29,987
cluster cells         500,563      418,541      394,907
====================  ===========  ===========  ===========

The cells as placed of r15-build-1 were counted with ``scripts/cell_classes.tcl`` on the final
DEFs: at the tile 9,177 registers, 393 clock gates and muxes, 247 clock-tree buffers, 2,566
hold, 1,829 setup-repair, 468 port and 463 slew, fanout and length buffers, 12 ties and
30,460 logic cells; at the top 4,316 registers, 4 clock gates and muxes, 283 clock-tree
buffers, 4,831 hold, 7,967 setup-repair, 2,778 port and 795 slew, fanout and length buffers,
60 patch cells and 8,953 logic cells.
