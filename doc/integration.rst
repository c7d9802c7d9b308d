===============================
Bloedite-SSM integration notes
===============================

Bloedite-SSM is delivered as one hardened cluster, ``ssm_cluster``, with its eight tiles
inside it. It abuts the state-cache partition on its west and east edges and takes the
operand broadcast from the sequencer on its west edge. The ports, formats and registers are
in *Bloedite-SSM interface*, the design in *Bloedite-SSM specification*, and the power grid,
bumps and IR drop in *Bloedite-SSM power grid and bumps*. Figures name the run that made
them. Those below are of release 1.1, whose layouts are r15-build-1 (tile) and r16-build-1
(cluster, with the tile of r15-build-1), and sign-off gave SIGNOFF PASS on both levels.
Release 1.2 follows under its own heading.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 16 26

   * - Run
     - Setup, SS
     - Hold, FF
     - Power
     - Scope
   * - signoff-tile-13
     - +22.5 ps
     - +16.1 ps
     - 25.05 mW
     - tile alone
   * - signoff-cluster-17
     - +21.1 ps
     - +5.1 ps
     - 232.45 mW
     - cluster, tiles by their views
   * - flat-timing-9
     - +21.1 ps
     - +5.1 ps
     -
     - cluster with the tiles' netlists

Setup is that of functional mode at the slow corner, and hold the worse of the two modes at
the fast corner. Power is over each level's peak window of the testbench's sustained workload,
K = 4 for the tile and K = 1 for the cluster, which counts each tile at 25.05 mW. Flat timing
passes in all eight of its sessions, the tile alone and the flat cluster in both modes at the
slow and fast corners.

Clocks
------

``clk`` runs at 1.2 GHz (833.3 ps) and ``axi_clk`` at half that rate. ``scan_clk`` runs at up
to 100 MHz and is used only with ``test_mode`` = 1. The clock pins are on the south edge.

The chip must derive ``axi_clk`` from ``clk`` by a divider by two, so that every
``axi_clk`` edge rises with a ``clk`` edge, and deliver both to the cluster's pins with those
edges within 20 ps of each other at every corner. The two are timed as related clocks
without a synchronizer between them, and the cluster's constraints carry the 20 ps as
uncertainty on the paths between them (45 ps for setup and 30 ps for hold in all). Inside,
the ``axi_clk`` tree is built to the insertion delay of the ``clk`` tree. The two trees differ
by 0.1 ps in their mean insertion at the slow corner and by 18.8 ps at the fast corner (run
own-checks-5), against a bound of 30 ps, so the chip needs no offset between the two pins.

The clock multiplexers at the roots of ``clk`` and ``axi_clk`` are built from kit cells, so
chip-level timing sees an ordinary AO22 on each clock path. Case analysis on ``test_mode``
stops the deselected clock there, and the chip's constraints must set it in every mode. In
functional mode ``scan_clk`` reaches no register, and in shift mode ``clk`` and ``axi_clk``
reach none.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay runs from a clock pin of the cluster to the clock pins of the registers,
through the top's tree and, for the registers in the tiles, through each tile's own tree.
``make clock-insertion`` (``scripts/clock_insertion.tcl``) measures it on the final layout
of the cluster with the flow's parasitics and the tile's timing views, in one session for
each mode and corner. The ranges over the top's 4,222 ``clk`` registers, its 94 ``axi_clk``
registers and the registers of the eight tiles (from each tile's clock pin and its view's
earliest and latest register) are nominal, without the 5% derates. The mean arrival is the
figure that the port budgets below count from, as the constraints compute it: the mean over
the registers of the midpoint between the early and the late arrival, with the derates. In
shift mode ``scan_clk`` drives both trees and has one mean. Figures are in ps, from run
clock-insertion-4 on the layout of r16-build-1 with the tile of r15-build-1. The final
layout's parasitics come from the same extraction as sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 18 18 14

   * - Pin
     - Mode
     - Corner
     - Top registers
     - Tile registers
     - Mean arrival
   * - ``clk``
     - func
     - slow
     - 440.8 to 479.7
     - 419.4 to 476.2
     - 458.9
   * - ``axi_clk``
     - func
     - slow
     - 452.1 to 465.0
     -
     - 458.8
   * - ``clk``
     - func
     - typical
     - 323.5 to 358.9
     - 313.6 to 360.0
     - 346.6
   * - ``axi_clk``
     - func
     - typical
     - 331.6 to 340.5
     -
     - 336.1
   * - ``clk``
     - func
     - fast
     - 256.2 to 294.2
     - 253.2 to 296.3
     - 282.1
   * - ``axi_clk``
     - func
     - fast
     - 259.9 to 266.6
     -
     - 263.3
   * - ``scan_clk``, ``clk`` tree
     - shift
     - slow
     - 505.7 to 546.4
     - 484.3 to 542.9
     - 524.8
   * - ``scan_clk``, ``axi_clk`` tree
     - shift
     - slow
     - 516.8 to 531.5
     -
     - 524.8
   * - ``scan_clk``, ``clk`` tree
     - shift
     - typical
     - 366.1 to 402.7
     - 356.1 to 403.8
     - 389.6
   * - ``scan_clk``, ``axi_clk`` tree
     - shift
     - typical
     - 373.9 to 384.1
     -
     - 389.6
   * - ``scan_clk``, ``clk`` tree
     - shift
     - fast
     - 286.3 to 325.1
     - 283.3 to 327.2
     - 312.1
   * - ``scan_clk``, ``axi_clk`` tree
     - shift
     - fast
     - 289.8 to 297.3
     -
     - 312.1

The top's tree is balanced against the tiles' own trees, whose mean arrival is 190.4 ps at the
slow corner (run handoff-6), so the registers of the top and of the tiles are reached within
the ranges above. Chip-level timing must count this delay on every path to and from the
cluster's ports.

Port budgets
------------

Each budget is the external delay that the chip may take on a port, outside the cluster,
with 0 ps on the hold side. The budgets of the data ports count from the mean clock arrival
at the cluster's registers given above, not from the clock pin. For an input, the chip's
launch and wire take at most the budget and at least 0 ps after the mean arrival of the
launching edge. For an output, the chip's wire and setup take at most the budget before the
mean arrival of the capturing edge, and its hold requirement is at most 0 ps. A chip register
at the far end of a port that is clocked at the cluster's mean arrival therefore sees the full
budget. Sign-off holds the registers on port paths within 30 ps of the mean arrival, and
its clocks check passes (run signoff-cluster-17).

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 38

   * - Ports
     - Clock
     - Budget
     - Counted from
   * - ``state_in_*``, ``state_out_*`` (state cache)
     - ``clk``
     - 375 ps
     - mean arrival
   * - ``op_*`` (sequencer)
     - ``clk``
     - 455 ps
     - mean arrival
   * - ``out_*``
     - ``clk``
     - 333 ps
     - mean arrival
   * - ``axil_*``
     - ``axi_clk``
     - 833 ps
     - mean arrival
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``clk`` (bit 135 ``axi_clk``)
     - half the period
     - mean arrival, with a bound of 10 ns on the wire
   * - ``rst_n``, ``axi_rst_n``
     - own clock
     - half the period
     - the clock pin, with a bound of one period on the wire
   * - every port in shift mode
     - ``scan_clk``
     - 2 ns (20%)
     - mean arrival

Every input is driven in the cluster's timing by a ``BUFx4_ASAP7_75t_R`` and every output
loaded with 4 fF. The resets are asynchronous inputs to their synchronizers, so only their
wire to the synchronizer's first stage is bounded, to one period of their clock without
clock latency. The scan ports in functional mode are bounded the same way to one scan
period, since ``scan_en`` = 0 keeps them from any register.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is synchronized inside
the cluster on its own clock by three flops with synchronous assertion and release, so it may
be driven from any source. Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - clears the core domain and discards the beats in flight; the AXI registers keep
       their values and AXI reads of core registers return their reset values
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - returns the AXI slave and ``CTRL`` to their reset values and abandons a transaction
       without a response; the core runs on with the reset values of ``CTRL``

The two resets may be asserted and released in any order, together or apart. Every ready at
a port falls one cycle before the logic behind it enters reset and rises at the fourth edge
of its clock that samples the reset input high, so an access presented right after the
release waits for its ready and is then served. With ``test_mode`` = 1 the reset ports act
directly, without their synchronizers. The outcomes at the ports are listed in
*Bloedite-SSM interface*, section Resets.

State streams
-------------

The cluster is built with ``LANES`` = 2, which the ``ID`` register reports (0x5353_0208).
Each tile takes at most one state beat every two cycles, so ``state_in_ready[k]`` is never 1
in two successive cycles, and a head of 2,048 elements takes 1,024K cycles for a request of
K tokens. Each updated beat is presented exactly 8 + 4(K-1) cycles after it was accepted
while ``state_out_ready[k]`` is high from two cycles before the acceptance until the
presentation, and beats leave each slice in the order in which they were accepted. The state
cache's write-back queue must allow for that latency.

Operands
--------

The sequencer must send operand beats in the order of *Bloedite-SSM interface*, section
Operand beat order: for each tile and group the request beat and then the column beats, the
pair beats of a group in order, a tile's beats of the next group after the first 12 pair
beats of the current one, at most three request or column beats between two pair beats,
and the same K on every tile at a time. The cluster does not check the order. A stream that
breaks one of the first three rules can stall the cluster until a core reset, and a stream
that sends too many request and column beats between pair beats loses throughput. A change
of K costs a short stall at the group boundary, given in *Bloedite-SSM specification*,
section Cost of a change of K.

At the cluster port, ``op_ready`` is a register backed by a two-entry skid buffer, so a beat
presented while it is 1 is never lost, and ``op_valid`` need not stay high until the
transfer. Behind it, the operand distributor hands each beat to the tiles of its
destination mask on credit. Each tile has two rooms, ``op_pair_room`` for pair beats and
``op_queue_room`` for request, column and malformed beats. A room of 1 in cycle X promises
that a beat of its kind presented in cycle X+2 is stored, and each promise admits at most one
beat. The distributor registers the rooms as they arrive, so no logic follows the longest
wires of the cluster, and presents a beat to a tile only two cycles after the tile's room for
its kind was 1. The tile counts as taken the beats that its last three promises can still
bring, the beat in its input register and the beat of the new promise, and its input queue
has a fifth entry for the extra cycle. With this credit the order rules hold unchanged, and
at K = 4 the last pair beat of a pair keeps 9 cycles of slack on the bus in every case of
the specification's cycle model (*Bloedite-SSM specification*, section Operand
room, and *Bloedite-SSM interface*, section Tile handshakes). A beat stays at the head of
the distributor until every tile of its mask has taken it, and ``op_ready`` falls while both
entries of the skid buffer are full.

Scan and test
-------------

Every register is on a scan chain. The cluster has 136 chains from ``scan_in`` to
``scan_out``, each within one clock tree, so no chain has a lockup latch. Clock gates pass
the clock while ``scan_en`` is 1. Besides its two lane clock gates, each tile has 391 clock
gates that synthesis inferred for groups of enable registers (run r15-build-1), with
``scan_en`` as their test enable, so shift needs no setting beyond ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Bits
     - Flops
     - Clock tree
     - Chain
   * - 16k + j, k = 0 .. 7, j = 0 .. 14
     - 574
     - ``clk``
     - chain j of tile k
   * - 16k + 15, k = 0 .. 7
     - 567
     - ``clk``
     - chain 15 of tile k
   * - 128 .. 133
     - 604
     - ``clk``
     - the top's chains 0 to 5
   * - 134
     - 598
     - ``clk``
     - the top's chain 6
   * - 135
     - 94
     - ``axi_clk``
     - the top's chain on ``axi_clk``

Chain lengths are those that the scan stitching printed in run r15-build-1, unchanged from
release 1.0. The scan flush shifted through every chain of both levels on release 1.1's
layouts (run gate-checks-5), 16 tile chains of 567 to 574 flops and 136 cluster chains of 94
to 604. The scan flops drive the chain from their inverted output, so a chain of an odd number of flops inverts its
data: bits 16k + 15 (567 flops) arrive at ``scan_out`` inverted, and every other chain
arrives as shifted in. The chains are stitched by location, and in a tile the registers
behind one inferred clock gate follow one another, so the order within a chain follows the
layout and the gate groups, and the netlist is the reference for it.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and resets
   * - functional
     - 0
     - 0
     - ``clk`` and ``axi_clk``, resets through their synchronizers
   * - shift
     - 1
     - 1
     - ``scan_clk`` at up to 100 MHz on both trees, every clock gate open
   * - capture
     - 1
     - 0
     - ``scan_clk`` on both trees, the reset ports straight to the logic

The longest chain, of 604 flops, takes 6.04 us to load at 100 MHz. The cluster is signed off
in the functional and shift modes only, so a capture cycle is not timed as a mode of its own.
In test mode the reset ports reach the logic directly, so they must be held high in capture
unless a reset is meant.

Bumps and power
---------------

The cluster expects bumps on a 40 um pitch over its whole area, VDD and VSS alternating in a
checkerboard, 78 in all (13 columns and 6 rows, 39 of each net, run r15-build-1) on the
535.68 x 276.48 um outline, with each bump landing on the two M9 straps of its net under it. M8
and M9 inside the outline carry the cluster's grid and nothing else, and M7 is its highest
signal layer. The bump table, the grid of each level, the peak power and the IR drop at
every tile instance are given in *Bloedite-SSM power grid and bumps*. The IR drop limit of
3% per rail at 1.25 times peak power is shared between the tile (0.6% at peak) and the top
(1.8% at peak). It covers the drop from the bumps down, and the chip's own drop above the
bumps is not part of it. Peak power is 232.45 mW for the cluster with each tile at 25.05 mW,
over the K = 1 phase of the testbench's sustained workload (run signoff-cluster-17), against
324.8 mW in release 1.0 (run signoff-cluster-15). The IR drop below is the worst node of each
rail in percent of 0.7 V, from sign-off and from the project's own analysis of every tile
instance (``make top-ir``).

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Figure
     - VDD
     - VSS
     - Run
   * - tile alone, at peak
     - 0.317%
     - 0.318%
     - signoff-tile-13
   * - top, sign-off, at peak
     - 0.914% (``u_tile7``)
     - 0.920% (``u_tile5``)
     - signoff-cluster-17
   * - top, own analysis, worst tile instance, at peak
     - 0.836% (``u_tile7``)
     - 0.844% (``u_tile5``)
     - top-ir-6
   * - own analysis with the tile's own drop, at 1.25 times peak
     - 1.443% (``u_tile7``)
     - 1.453% (``u_tile5``)
     - top-ir-6

Lane count
----------

The build value is ``LANES`` = 2, and every view and figure of the hand-off is for it. The
parameter also allows 4, and 3 is excluded because 64 columns are not a multiple of 12. At
four lanes the tile synthesized to 94,390 cells and 15,399 registers (run
tile-lanes4-synth), which 16 chains of 800 flops cannot hold, the cluster grew to
729.22 x 373.68 um and missed setup by 563 ps at placement (run cluster-lanes4-place).
At four lanes the RTL of ECO 2 passes every run of the bench in the simulator, with each
beat whose ``state_out_ready`` was high from two cycles before its acceptance presented
exactly 7 + 4(K-1) cycles after it (run eco2-bench-1). A tile's rate then depends on the
other tiles' ``state_out_ready`` as well as its own, because the tiles share the pair beats.
Four lanes have no routed layout and no sign-off.

Known limitations
-----------------

* The cells as placed in the eight tiles and the top, 394,911 (8 x 45,615 + 29,991, runs
  signoff-tile-13 and signoff-cluster-17, counted as sign-off counts them), exceed the 330,000
  of the statement of work. A tile synthesizes to 40,432 cells against 38,000 planned (run
  r15-build-1).
* Port paths lose part of their budget to the 5% derates on the clock tree, in proportion to
  the insertion. The top's ``clk`` registers are reached at 440.8 to 479.7 ps at the slow
  corner (run clock-insertion-4), against about 490 ps in release 1.0 (run
  clock-insertion-3).
* The IR analyses feed each tile pin at its midpoint, and the project's analysis propagates
  the workload's activity from the top's registers, ports and tile pins through the timer
  (*Bloedite-SSM power grid and bumps*, section What the analyses leave out).
* ``axil_rdata`` is unknown in simulation from power-up until the first read address is
  taken, while ``axil_rvalid`` is 0.
* Coverage misses the ``test_mode`` arms of the reset synchronizer and the arm that holds the
  input queue's read index in range, which no state after a reset takes (99.0% of branches,
  run signoff-cluster-17).

Release 1.2
-----------

Release 1.2 changes the arithmetic at overflow alone: a finite result that would round to an
infinity is the largest finite value of its sign, in FP32 (0x7F7FFFFF) and in the BF16 state
(0x7F7F), as *Bloedite-SSM specification*, section ECO 1: saturating overflow, gives. Ports,
formats, latency, throughput, registers, port budgets, floorplan, pins and grid are release
1.1's. The tile is release 1.1's routed tile after a functional ECO, with its outline, pins,
abstract (LEF) and clock tree unchanged and new timing views. The cluster's database,
netlist, DEF and parasitics are release 1.1's, and its GDS merges the patched tile.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 16 26

   * - Run
     - Setup, SS
     - Hold, FF
     - Power
     - Scope
   * - signoff-eco1-tile-5
     - +23.7 ps
     - +16.1 ps
     - 25.25 mW
     - patched tile alone
   * - signoff-eco1-cluster-2
     - +21.1 ps
     - +5.1 ps
     - 234.07 mW
     - cluster with the patched tiles' current

Hand-off views
--------------

``make handoff`` writes the hand-off of each level of release 1.1 into
``build/LEVEL/handoff/`` from its final layout, with the level's name for LEVEL, and
``make views`` writes that of ECO 1 into ``build/eco1/LEVEL/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``LEVEL.gds``
     - the layout, with the kit's cells and, in the cluster's, the tile's layout
   * - ``LEVEL.odb``, ``LEVEL.def``
     - the routed database of the place and route tool, and the same layout as DEF, which
       OpenROAD reads
   * - ``LEVEL.lef``
     - the abstract, with the supply pins on the tile's M6 straps or the cluster's M9 straps
   * - ``LEVEL.slow.lib``, ``LEVEL.typical.lib``, ``LEVEL.fast.lib``
     - timing views at SS, TT and FF, each written in a session of its own
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL.spef``
     - the parasitics, one extraction for every corner, since the kit has one set of RC rules
   * - ``LEVEL.MODE.CORNER.sdc``
     - the constraints of each mode (``func``, ``shift``) at each corner, with the port budgets
       as numbers, which source no file of the sign-off command
   * - ``manifest.txt``, ``readback.txt``
     - each file with its size, SHA-256, run and commit, and the readback of the views
       against sign-off

The tile's LEF and Liberty are the views that the cluster was built and signed off with.
ECO 1's hand-off is written in the same way from the ECO's final files, with the patched
tile's views, and is read back against the sign-off runs of the ECO's configurations. Its
cluster keeps release 1.1's database, netlist, DEF and parasitics, and its GDS and Liberty
views take the patched tile.
The Liberty views are written from an SDC without a driving cell on the clock ports, so that
the chip's own clock drivers are counted once. The cluster's signal pins lie on the edges
given in the specification (section Floorplan); the ``out_*`` pins lie on the south edge at
its east end.

Port budgets in the hand-off SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off counts each port budget from one register of the budget's clock, the one whose arrival
is nearest the clock's mean arrival, chosen at each mode and corner. The constraints name that
register's clock pin as the reference of every port delay, and the timer counts each -max delay
from the register's late arrival and each -min delay from its early arrival, on inputs and
outputs alike. An input is launched at that arrival plus its delay, and an output is required
by that arrival less its delay. The hand-off SDC writes the same budgets as numbers against the
clock port: each -max delay holds the reference register's late arrival and each -min delay its
early arrival, added to an input delay and taken off an output delay. The register and its
arrivals change with the corner, so there is one file for each mode and corner, which gives
them in a comment and sets the clocks propagated. The reset ports in functional mode count from
the clock port alone, as in the constraints.

No clock reconvergence credit is due on a port path, and neither sign-off nor the hand-off SDC
gives one. The register at the chip's end of a port is not clocked through the cluster's tree,
so no part of that tree is common to both ends of the path. In shift mode at the fast corner,
for example, sign-off reads +11.3 ps of hold from ``op_valid`` to
``u_distributor.write_pointer`` (run signoff-cluster-17), whose clock path shares the trunk of
the ``clk`` tree with the reference register's down to a buffer reached at 235.9 ps early and
269.2 ps late. A credit would have added 33.3 ps there.

Release 1.1's hand-off SDC read hold in shift mode at the fast corner at -3.0 ps against
sign-off's +5.1 ps (run handoff-6). In that mode and corner the reference register is
``u_distributor.entry_data[157]``, reached at 290.9 ps early and 333.4 ps late, a spread of
42.5 ps from the 5% derates on its tree. The path that read -3.0 ps ends at
``scan_out[135]``. It is launched by ``u_axi.error_clear_request[2]`` on the ``axi_clk`` tree
and reaches the port at 340.4 ps. Sign-off requires it after 290.9 ps plus the 10 ps hold
uncertainty, which leaves +39.5 ps. The launching clock path and the reference register's
share only the ``scan_clk`` pin and its input buffer, 24.1 ps early and 27.1 ps late, so a
reconvergence credit could be worth at most 3.0 ps there. Release 1.1's SDC took the late
arrival off the -min output delay, required the data after 343.4 ps and read -3.0 ps. The
difference of 42.5 ps is the reference register's own spread, not a missing credit. Counted
from the mean arrival of 312.1 ps, from which the budget is defined, the port keeps +18.3 ps.

The numbers mean the same in any timer that propagates the clocks, where a reference pin
leaves to each timer which side of its arrival to take and what credit to give.
An integrator who times a level as a block reads its netlist, its SPEF and the kit's Liberty
(the cluster also the tile's view of the same corner) with the SDC of each mode and corner, one
corner a session.

Readback
~~~~~~~~

The readback in ``readback.txt`` times each level's netlist and SPEF in OpenROAD, one corner
a session, with the constraints of each mode as signed off and with the hand-off SDC of each
mode and corner as written. It holds the worst setup and hold slack of both to sign-off's at
each mode and corner, and the worst setup and hold of the paths from the inputs and to the
outputs of the hand-off SDC to those of the constraints, within 1 ps each. It also reads the
Liberty views one corner a session, the LEF against the routed DEF and the GDS in KLayout
against the LEF. In shift mode the constraints hold the test enable of the tile's clock gates
at 1, and the timer then passes no clock edge through them. The readback frees the gates,
holding that enable at 0 with the functional enable free, and reads the constraints again, so
that the reference register is chosen among the registers behind the gates too, as sign-off
chooses it.

Run handoff-7 wrote the views of both levels from the layouts of release 1.1 after
signoff-tile-13 and signoff-cluster-17 and read them back. Every readback item passes at both
levels, and the manifests pass with 58 files (tile) and 62 files (cluster). The views and the
hand-off SDC give sign-off's setup and hold slack exactly at every mode and corner, and the
hand-off SDC gives the constraints' slack exactly on the paths from the inputs and to the
outputs. Hold in ps at the cluster:

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 16 14 14 16

   * - Mode
     - Corner
     - Sign-off
     - Hand-off SDC
     - Inputs
     - Outputs
     - handoff-6
   * - func
     - slow
     - +17.7
     - +17.7
     - +37.8
     - +133.6
     - +17.7
   * - func
     - typical
     - +10.7
     - +10.7
     - +19.3
     - +87.0
     - +10.7
   * - func
     - fast
     - +5.1
     - +5.1
     - +6.5
     - +60.0
     - +5.1
   * - shift
     - slow
     - +17.7
     - +17.7
     - +25.3
     - +126.5
     - +17.7
   * - shift
     - typical
     - +10.7
     - +10.7
     - +18.9
     - +72.7
     - +10.7
   * - shift
     - fast
     - +5.1
     - +5.1
     - +11.3
     - +39.5
     - -3.0

Inputs and Outputs are the worst hold on the paths from the inputs and to the outputs, which
the constraints as signed off read alike, and handoff-6 is the worst hold that release 1.1's
hand-off SDC read. In the tile, port hold is at least +18.3 ps on inputs and +48.3 ps on
outputs, at the fast corner. The readback fails on release 1.1's reading of the cluster in
shift mode at the fast corner, which ``make handoff-rejects`` keeps as a bad input.
``make eco1-handoff-rejects`` runs the same bad inputs against ECO 1's hand-off.
