Release 1.1 candidate build
===========================

Both levels were built to GDS with two area recoveries together: clock gates that synthesis
infers for enable registers (runs cg-synth-1 and cg-place-1) and the register output phase
mapping after synthesis (runs phase-synth-1 and phase-place-1), in the tile outline derived
again from the resulting netlist. The final build is commit a713d4f (runs
r11-place-4 to r11-eco-5), with ``NUM_CORES=4`` for every step.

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
r11-place-1).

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

The first pass (r11-place-1 to r11-eco-3) found two faults in the flow. The ECO stopped when
the SLVT limit tried to swap a clock gate that the tree had resized to SLVT and held
(r11-eco-1). With dont-touch cells left out, the limit stopped at 24.0% of its own count
while the layout held 24.61% (r11-eco-2), so the gates now count in the share but are not
swapped. The second pass (r11-place-4 to r11-eco-5) rebuilt both levels with that fix. The
tile's stages before the ECO were identical in both passes.

Slack is each stage's own report: slow corner for setup and fast for hold, 5% derates, 25 ps
setup and 10 ps hold uncertainty, ideal clocks at placement. Cells include taps.

==============================  ========  ========  ========  =========  ========  =========
Tile (``ssm_tile``)             cells     area um2  util. %   setup ps   hold ps   run
==============================  ========  ========  ========  =========  ========  =========
placement                       46,948    7,577.0   61.83     +22.3      -1.8      r11-place-4
clock tree                      51,181    7,844.3   64.01     +15.8      +14.8     r11-route-3
routing                         51,550    7,915.0   64.59     +46.3      +15.0     r11-route-3
ECO                             52,343    7,976.4   65.09     +55.8      +15.0     r11-eco-4
sign-off slack, quick           50,699                        +59.4      +15.0     r11-so-tile-quick-3
==============================  ========  ========  ========  =========  ========  =========

==============================  ========  ========  ========  =========  ========  =========
Cluster top (``ssm_cluster``)   cells     area um2  util. %   setup ps   hold ps   run
==============================  ========  ========  ========  =========  ========  =========
placement                       36,011    3,575.1   70.42     +61.5      +7.9      r11-place-5
clock tree                      41,601    4,082.0   70.76     +5.8       -10.9     r11-route-4
routing                         45,162    5,190.9   71.50     +24.6      +5.0      r11-route-4
ECO                             45,998    5,262.5   71.55     +30.6      +5.3      r11-eco-5
sign-off slack, quick           34,419                        +30.7      +1.9      r11-so-cluster-quick-2
==============================  ========  ========  ========  =========  ========  =========

Both levels routed with no router violation. Global routing of the tile left 47 gcell
edges over the adjusted capacity and none over the real one. At the top 35,362 edges were
over the adjusted capacity (33,912 at release 1.0), all with free tracks.

The tile's worst setup path at placement runs from the sequencer's ``issue_b`` into a lane's
``loop1_input``, through the input-term adders, as in the phase attempt. The top's worst
path after the ECO is ``op_data`` into the distributor's entries. The top's worst hold at
sign-off is +1.9 ps, in shift mode at FF from ``op_data[55]`` into
``u_distributor.entry_data[55]``. The first pass gave +5.2 ps there (r11-so-cluster-quick-1,
+28.7 ps setup), so this margin moves by a few picoseconds with the placement of the top.

Cells by class
--------------

Cells as placed on the final layouts, from ``scripts/cell_classes.tcl`` (without the sign-off
count, since no whole sign-off ran).

=====================================  ===========  ===========  ===========  ===========
class                                  tile 1.0     tile 1.1     top 1.0      top 1.1
=====================================  ===========  ===========  ===========  ===========
logic                                  43,010       32,812       8,953        8,953
registers                              9,177        9,177        4,316        4,316
clock gates and muxes                  2            393          4            4
clock-tree buffers                     420          328          295          282
hold buffers                           2,055        5,174        8,080        9,536
setup-repair buffers                   2,695        1,991        8,892        7,728
port buffers                           468          468          2,784        2,717
slew, fanout and length buffers        409          344          1,195        823
ties and patch cells                   12           12           52           52
cells as placed                        58,248       50,699       34,579       34,419
=====================================  ===========  ===========  ===========  ===========

The cluster holds 8 x 50,699 + 34,419 = 440,011 cells as placed, against 500,563 at release
1.0 (-12.1%), still over the statement's 330,000. The tile's hold buffers went up by 3,119,
and 3,440 of the 4,009 that the clock-tree stage added sit on scan inputs: a chain link
between registers behind different gates sees the skew between the gates, and the flow
repairs hold to 15 ps on the functional clock with ``scan_en`` free. Stitching each chain
along its gate groups is the next place to look.

=====================================  ===========  ===========
figure                                 release 1.0  release 1.1
=====================================  ===========  ===========
tile die area, um2                     14,113.4     12,737.4
cluster die area, um2                  167,513.7    153,330.8
tile SLVT share                        24.00%       24.00%
top SLVT share                         23.90%       23.28%
=====================================  ===========  ===========

The tile reached the ECO's SLVT limit of 24.0% with 55.8 ps of setup slack and no cell kept
for slack, so a lower limit would be met there.

Checks
------

======================  =====================================================================  ==========================================================
run                     what                                                                   result
======================  =====================================================================  ==========================================================
r11-equiv-final-1       ``make equiv-ssm_tile`` and ``equiv-ssm_cluster`` on the ECO netlists  EQUIVALENT, 76 s and 61 s
r11-so-tile-quick-3     ``signoff run --only slack,electrical`` on the tile                    PASS, +59.4 ps setup, +15.0 ps hold
r11-so-cluster-quick-2  the same on the top                                                    PASS, +30.7 ps setup, +1.9 ps hold
r11-floorplan-checks-1  ``make check-floorplan-ssm_tile`` and ``-ssm_cluster``                 pass at both levels
r11-slvt-1              ``make slvt-share-ssm_tile`` and ``-ssm_cluster``                      24.00% and 23.28%, pass
r11-gate-checks-1       ``make gate-checks``                                                   pass, bad cases rejected
r11-clock-trees-1       ``make clock-trees``                                                   pass, ``axi_clk`` 6.4 ps from ``clk`` at SS, 21.1 ps at FF
r11-bump-table-1        ``make bump-table``                                                    91 bumps (46 VDD, 45 VSS) in 13 columns and 7 rows
======================  =====================================================================  ==========================================================

Not run
-------

No whole sign-off ran, so power, IR drop, DRC, LVS, the bench on netlists and the RTL
check of the new netlists are not known for this build, and ``make cell-classes`` (which
compares with a whole sign-off's count) was replaced by the script run directly. Top IR and
the hand-off views were not run.
