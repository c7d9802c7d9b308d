======================
Bloedite-SSM interface
======================

The cluster ``ssm_cluster`` meets the state cache on eight 128-bit state slices in each
direction, the sequencer on one 128-bit operand bus, the output consumer on eight 32-bit
output ports, and the configuration bus on an AXI4-Lite slave. Slice k of every cluster bus
belongs to tile k. The tile ``ssm_tile`` is instantiated eight times, and its ports are given
here because the cluster's behaviour is specified through them. Sizes are those of
*Bloedite-SSM specification*, section Function, with ``LANES`` = 2. Where ``LANES`` = 4, which
the parameter also allows, changes a format or an order, that value is given as well.

Cluster ports
-------------

Every input and output is sampled or launched on the rising edge of the clock given. Every
ready that the cluster drives is a register.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 11 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two, rising with every other ``clk`` edge
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - AXI reset, active low
   * - ``test_mode``
     - in
     - 1
     -
     - 1: both functional clock trees run on ``scan_clk`` and the resets bypass their
       synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1: shift, every clock gate open
   * - ``scan_in``
     - in
     - 136
     - ``scan_clk``
     - bit 16k+j is chain j of tile k (k = 0 .. 7, j = 0 .. 15), bit 128+j is chain j of
       the top (j = 0 .. 6 on ``clk``, 7 on ``axi_clk``)
   * - ``scan_out``
     - out
     - 136
     - ``scan_clk``
     - as ``scan_in``
   * - ``state_in_valid``
     - in
     - 8
     - ``clk``
     - bit k: slice k holds a state beat
   * - ``state_in_ready``
     - out
     - 8
     - ``clk``
     - bit k: tile k's grant, registered in the top
   * - ``state_in_data``
     - in
     - 1024
     - ``clk``
     - slice k in [128k+127:128k], a state beat
   * - ``state_out_valid``
     - out
     - 8
     - ``clk``
     - bit k: slice k holds an updated state beat
   * - ``state_out_ready``
     - in
     - 8
     - ``clk``
     - bit k: the state cache takes slice k
   * - ``state_out_data``
     - out
     - 1024
     - ``clk``
     - slice k in [128k+127:128k], a state beat
   * - ``op_valid``
     - in
     - 1
     - ``clk``
     - an operand beat is presented
   * - ``op_ready``
     - out
     - 1
     - ``clk``
     - the distributor takes the beat
   * - ``op_kind``
     - in
     - 4
     - ``clk``
     - beat kind and K (Operand beats)
   * - ``op_dest``
     - in
     - 8
     - ``clk``
     - bit k: tile k receives the beat
   * - ``op_data``
     - in
     - 128
     - ``clk``
     - beat contents
   * - ``out_valid``
     - out
     - 8
     - ``clk``
     - bit k: tile k's output is presented
   * - ``out_ready``
     - in
     - 8
     - ``clk``
     - bit k: the consumer takes tile k's output
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - tile k's FP32 output y in [32k+31:32k]
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write address handshake
   * - ``axil_awaddr``
     - in
     - 12
     - ``axi_clk``
     - write byte address
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write data handshake
   * - ``axil_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte strobes, bit b for wdata[8b+7:8b]
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - ``axi_clk``
     - 0 OKAY, 2 SLVERR
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - read address handshake
   * - ``axil_araddr``
     - in
     - 12
     - ``axi_clk``
     - read byte address
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - read data handshake
   * - ``axil_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - ``axi_clk``
     - 0 OKAY, 2 SLVERR

Tile ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock from the top's clock multiplexer (SDC clock ``clk`` in func, ``scan_clk``
       in shift)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized in the top
   * - ``test_mode``
     - in
     - 1
     - as at the cluster
   * - ``scan_en``
     - in
     - 1
     - 1: every clock gate passes the clock
   * - ``scan_in``
     - in
     - 16
     - chain inputs, stitched after placement
   * - ``scan_out``
     - out
     - 16
     - chain outputs, tied to 0 in the RTL and driven by the chains after stitching
   * - ``state_in_grant``
     - out
     - 1
     - registered, see Tile handshakes
   * - ``state_in_valid``
     - in
     - 1
     - from the top's state-in stage
   * - ``state_in_data``
     - in
     - 128
     - a state beat
   * - ``state_out_valid``
     - out
     - 1
     - from the head of the egress buffer
   * - ``state_out_ready``
     - in
     - 1
     - from the top's state-out skid buffer, a register
   * - ``state_out_data``
     - out
     - 128
     - a state beat
   * - ``op_valid``
     - in
     - 1
     - from the distributor's register
   * - ``op_kind``
     - in
     - 4
     - as at the cluster
   * - ``op_data``
     - in
     - 128
     - as at the cluster
   * - ``op_pair_room``
     - out
     - 1
     - registered, see Tile handshakes
   * - ``op_queue_room``
     - out
     - 1
     - registered, see Tile handshakes
   * - ``out_valid``
     - out
     - 1
     - an output of the collection is presented
   * - ``out_ready``
     - in
     - 1
     - from the top's output skid buffer, a register
   * - ``out_data``
     - out
     - 32
     - FP32 output y
   * - ``cfg_clock_gate_enable``
     - in
     - 1
     - 1: a lane's clock gate closes while the lane is idle, 0: always open
   * - ``sts_busy``
     - out
     - 1
     - registered, 1 while an operand, a state beat or an output is held in the tile
   * - ``sts_beat_done``
     - out
     - 1
     - registered pulse for each state beat that leaves the tile
   * - ``sts_kind_error``
     - out
     - 1
     - registered pulse for a pair beat whose K differs from its group's
   * - ``sts_format_error``
     - out
     - 1
     - registered pulse for a malformed operand beat

State beats
-----------

A state beat holds four elements of 32 bits, element i in [32i+31:32i]. Each element is a
complex BF16 value with the real part in [15:0] and the imaginary part in [31:16]. A group g
covers head columns 8g to 8g+7, and q below is the column within the group. A pair has two
beats, j = 0 and 1, and the beats of a group come in the order pair n = 0 .. 31, then j
ascending, which is 64 beats a group. Element i of beat (n, j) belongs to lane i mod 2 and
chain slot c = 2j + i div 2, which is column q = 4 (i mod 2) + c. Beat (n, 0) therefore
carries columns 0, 4, 1 and 5, and beat (n, 1) columns 2, 6, 3 and 7.

At ``LANES`` = 4 a group covers head columns 16g to 16g+15 and has 128 beats, four a pair,
(n, c) for c = 0 .. 3, and element i of beat (n, c) is column q = 4i + c of lane i.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``LANES``
     - Beat
     - Element i
     - Lane, chain slot
     - Column q
   * - 2
     - (n, j), j = 0 .. 1
     - 0 .. 3
     - i mod 2, 2j + i div 2
     - 4 (i mod 2) + 2j + i div 2
   * - 4
     - (n, c), c = 0 .. 3
     - 0 .. 3
     - i, c
     - 4i + c

Updated state beats leave each slice in exactly the order in which that slice's input beats
were accepted, in the same layout.

Operand beats
-------------

``op_kind[1:0]`` gives the kind and ``op_kind[3:2]`` gives K - 1 on every beat. Bit k of
``op_dest`` sends the beat to tile k. A pair beat names every tile that runs the group, and a
request or column beat names the one tile whose beat it is.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - ``op_kind[1:0]``
     - Kind
     - Use
   * - 0
     - pair
     - a, C, B and the previous B of one pair and one token, sent to every tile that runs
       the group
   * - 1
     - column
     - x of one token slot for one tile's columns
   * - 2
     - request
     - the group's weights, K in ``op_kind[3:2]``
   * - 3
     - malformed
     - dropped by each destination tile, which flags it

Pair beat (n, t):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - a_t[n], complex BF16
   * - [63:32]
     - C_t[n], complex BF16
   * - [71:64]
     - Re B_t[n][0], E4M3
   * - [79:72]
     - Im B_t[n][0], E4M3
   * - [87:80]
     - Re B_t[n][1], E4M3
   * - [95:88]
     - Im B_t[n][1], E4M3
   * - [127:96]
     - B_{t-1}[n] in the layout of [95:64], which token t uses as its previous B. For t = 0
       it is the previous step's B.

Column beat (slot s): for i = 0 .. 7, bits [16i+7:16i] hold x[q][0] and bits
[16i+15:16i+8] hold x[q][1] of column q = i, each E4M3. There is one column beat a token
slot. Slot 0 holds x_{-1}, the previous step's x, and slot s holds x_{s-1}. Token t uses slot
t as its previous input and slot t+1 as its current input. At ``LANES`` = 4 a slot has two
beats, half h = 0 and 1, and the beat of half h holds column q = 8h + i in the same place.

Request beat: for t = 0 .. 3, bits [32t+15:32t] hold beta_t and bits [32t+31:32t+16] hold
gamma_t, each BF16. The weights of tokens t >= K are ignored.

Operand beat order
~~~~~~~~~~~~~~~~~~

The sender must keep these rules. They hold for the order of transfers on the cluster's
operand port.

1. For each tile and group, the request beat comes first, then K+1 column beats in the
   order slot 0 to slot K. At ``LANES`` = 4 there are 2(K+1) column beats, in the order
   slot 0 half 0, slot 0 half 1, slot 1 half 0, and so on to slot K half 1.
2. Pair beats of a group come in the order n = 0 .. 31, and t = 0 .. K-1 within n. A
   group's pair beats all come before the next group's.
3. A tile's request and column beats of a group come after the first 12 pair beats of that
   tile's previous group and before the group's first pair beat. For a tile's first group
   they come before its first pair beat.
4. While groups follow each other without a pause, at most three request or column beats
   come between two successive pair beats.
5. All tiles run groups of the same K at a time.

A change of K between groups costs at most the stall given in *Bloedite-SSM
specification*, section Cost of a change of K. Rules 1 to 3 keep the cluster from hanging,
rule 4 keeps the throughput, and rule 5 keeps the results defined. A sender that breaks rule
1, 2 or 3 can stall the cluster until a core reset, and the cluster does not detect it.

Output beats
~~~~~~~~~~~~

Each tile's outputs leave on its own output port, one FP32 value a beat. For each group they
come in the order y_t[q] for t = 0 .. K-1, with q = 0 .. 7 inner, which is 8K values a group.
Column q of group g is head column 8g + q. At ``LANES`` = 4, q runs from 0 to 15, a group has
16K values, and column q of group g is head column 16g + q.

Handshakes
----------

At the cluster, a transfer takes place at a rising edge of the port's clock at which valid
and ready are both 1. No ready depends on the valid of its own port in the same cycle. Data,
kind, destination, address and strobes presented while their valid is 0 are ignored and may
take any value.

* ``state_in_ready[k]`` is 1 in cycle G+1 exactly when tile k granted in cycle G. The state
  cache may present a beat in any cycle, and then holds ``state_in_valid[k]`` and the data
  until the cluster takes the beat in a cycle with ready.
  A ready cycle without a beat is lost, and tile k grants the same beat again later.
  ``state_in_ready[k]`` is never 1 in two successive cycles, because each state beat takes
  two cycles of the tile's lanes.
* ``op_ready`` is backed by a two-entry skid buffer, so a beat presented while it is 1 is
  never lost. The sender need not keep ``op_valid`` high until the transfer.
* ``state_out_valid[k]`` and ``out_valid[k]``, once 1, stay 1 with the same data until the
  transfer, unless a core reset intervenes.

The latency from the acceptance of a state beat to the presentation of its result is given in
*Bloedite-SSM specification*, section Latency and throughput.

Tile handshakes
~~~~~~~~~~~~~~~

* ``state_in_grant`` 1 in cycle G means that a beat which the cluster port accepts in cycle
  G+1 will be taken by this tile. The beat arrives at the tile in cycle G+2 with
  ``state_in_valid`` = 1, and its first half issues (the second half a cycle later).
  ``state_in_valid`` is 1 only in a cycle G+2 after a
  grant in cycle G. The tile has no ready on this port.
* ``op_pair_room`` 1 in cycle X promises that a pair beat presented in cycle X+2 is stored.
  ``op_queue_room`` 1 in cycle X promises the same for a request, column or malformed beat.
  The distributor registers both rooms as they arrive, and presents a beat to a tile
  (``op_valid`` = 1) only two cycles after that tile's room for the beat's kind was 1. Each
  promise admits at most one beat. The tile raises each room by the rule given in
  *Bloedite-SSM specification*, section Operand room.
* ``state_out`` and ``out`` are valid-ready ports with the rules of the cluster's outputs.
* Each ``sts_*`` pulse lasts one cycle for each event.

Registers
---------

The registers are 32 bits wide at byte addresses on the AXI4-Lite slave. They are in the
``axi_clk`` domain unless the table says ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 9 15 14 13 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5353_0208
     - [31:16] 0x5353, [15:8] ``LANES``, [7:0] tiles (0x5353_0408 at ``LANES`` = 4)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0002
     - [0] count_enable, [1] clock_gate_enable (to every tile's ``cfg_clock_gate_enable``),
       other bits read 0
   * - 0x008
     - ``COUNT_CLEAR``
     - WO, reads 0
     - none
     - a write with bit 0 = 1 clears ``BEAT_COUNT`` and ``CYCLE_COUNT``
   * - 0x00C
     - ``ERROR``
     - RW1C, ``clk``
     - 0
     - [7:0] kind_error of tile 0 .. 7, [15:8] format_error of tile 0 .. 7, other bits read 0
   * - 0x010
     - ``BUSY``
     - RO, ``clk``
     - 0
     - [7:0] 1 while tile k holds an operand, a state beat or an output, other bits read 0.
       The top's stages are not counted.
   * - 0x014
     - ``BEAT_COUNT``
     - RO, ``clk``
     - 0
     - state beats transferred at the cluster's ``state_out`` ports while counting, wraps
   * - 0x018
     - ``CYCLE_COUNT``
     - RO, ``clk``
     - 0
     - ``clk`` cycles while counting, wraps

Access rules:

* Addresses are decoded on bits [11:2], and bits [1:0] are ignored. A read of any other
  address returns 0 with SLVERR. A write to one is ignored with SLVERR.
* A write to a read-only register is ignored with OKAY. A read of ``COUNT_CLEAR`` returns 0
  with OKAY.
* A byte lane whose strobe is 0 is not written. For ``ERROR`` and ``COUNT_CLEAR`` only the
  bytes with strobe 1 count.
* A write takes effect at the ``axi_clk`` edge at which its ``axil_bvalid`` rises. A clear
  written to ``COUNT_CLEAR`` or ``ERROR`` acts one ``clk`` cycle later, at the next ``clk``
  edge.
* A read returns the value that the register held just before the ``axi_clk`` edge at which
  its ``axil_rvalid`` rises. For a ``clk`` register that is its value in the last ``clk``
  cycle before that edge.
* A ``clk`` cycle counts when ``CTRL`` count_enable is 1 in that cycle. ``CYCLE_COUNT`` adds
  one at the edge that ends a counted cycle. ``BEAT_COUNT`` adds the number of slices that
  made a transfer in a counted cycle (0 to 8) at the edge that ends the following cycle.
* An ``ERROR`` flag is set by each ``sts_kind_error`` or ``sts_format_error`` pulse of its
  tile and stays set until it is cleared.
* The write and read channels are independent. Responses come in order within each channel.
  ``AW`` and ``W`` may arrive in either order or together, and the write takes effect once
  the slave holds both.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a read and a write to one register take effect at the same edge
     - the read returns the value before the write
   * - a ``COUNT_CLEAR`` clear acts at an edge at which a counter would add
     - the counter is 0 after that edge and adds again from the next edge
   * - an ``ERROR`` flag is set at the edge at which a clear of it acts
     - the flag stays set
   * - an ``ERROR`` write with 1 in a byte whose strobe is 0
     - the flags of that byte are not cleared
   * - a ``COUNT_CLEAR`` write with bit 0 = 0 or ``wstrb[0]`` = 0
     - no effect, OKAY
   * - ``AW`` before ``W``, ``W`` before ``AW``, or both together
     - the same write, which takes effect once both are held
   * - a read and a write to different registers at the same time
     - independent, each as if alone
   * - tiles given different K, so that a pair beat's K differs from the K of the group to
       which a tile counts it
     - the tile stores and uses the beat as the next pair beat of its group, counted
       against its own K, and pulses ``sts_kind_error``. That group's results are not
       defined, and the cluster can stall until a core reset because the tiles consume the
       broadcast pair beats at different rates.
   * - a column beat whose K field differs from its group's request beat
     - the field is ignored, and the group's K is that of its request beat
   * - a malformed beat (``op_kind[1:0]`` = 3)
     - the distributor delivers it to each tile in its mask as usual, and each of them drops
       it and pulses ``sts_format_error``. No other beat is affected.
   * - a beat with ``op_dest`` = 0
     - it is taken and discarded, reaches no tile and sets no flag
   * - a pair beat sent to a tile that receives no request, column or state beats
     - the tile's pair buffer fills, its ``op_pair_room`` stays 0, and the distributor holds
       every later beat for all tiles
   * - ``state_in_valid[k]`` = 1 in a cycle without ``state_in_ready[k]``
     - the beat is not taken

Resets
~~~~~~

The minimum lengths of the resets are given in *Bloedite-SSM specification*, section
Resets. The resets may be asserted and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome at the ports
   * - ``rst_n`` alone
     - ``state_in_ready`` and ``op_ready`` fall one cycle before the core logic enters reset
       and stay 0 until it has left. ``state_out_valid`` and ``out_valid`` are 0 while the
       core is in reset, and every beat in flight is discarded. ``ERROR``, ``BUSY``,
       ``BEAT_COUNT`` and ``CYCLE_COUNT`` read 0 from the cycle before the core's readies fall
       until they rise. ``CTRL`` keeps its value, and AXI transactions continue. A write to
       ``ERROR`` or ``COUNT_CLEAR`` during the reset has no effect and gets OKAY.
   * - ``axi_rst_n`` alone
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` fall one cycle before the AXI
       logic enters reset and stay 0 until it has left. ``axil_bvalid`` and ``axil_rvalid``
       are 0 during the reset, and any transaction in progress is abandoned without a
       response. ``CTRL`` returns to 0x0000_0002, so counting stops and lane clock gating is
       enabled. The core keeps running.
   * - both
     - each of the above
   * - release
     - Counting the rising edges of the port's own clock, a ready falls at the third edge
       that samples its reset input low, and the logic behind it is cleared at the fourth.
       After the release, the logic runs from the fourth edge that samples the input high,
       so the ``clk`` cycle that this edge ends is counted, and the ready rises at that edge
       and stays 0 before it. An access presented in the first cycle after the release waits
       for that ready and is then served normally.

``CTRL`` is undefined from power-up until an AXI reset clears it, and the core counts on it
meanwhile, so ``BEAT_COUNT`` and ``CYCLE_COUNT`` are defined once a ``COUNT_CLEAR`` or a core
reset has acted after that clear.
