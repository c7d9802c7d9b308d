Area recovery
=============

The tile of release 1.0 synthesizes to 52,791 cells, of which 9,177 are registers, and the
cluster top to 13,282 cells around its eight tile instances. The statement of work plans
about 38,000 cells for a tile of four lanes. This record breaks both netlists down by unit
to find where the cells go, and compares the lane's sub-units with what their bit widths
need.

Cells by unit
-------------

Run unit-breakdown-1 (``make unit-breakdown``, which runs ``scripts/unit_breakdown.py``)
read the synthesized flat netlists of commit 19c7b45's RTL, which is also the RTL of
release 1.0 (commit 06bf3a1), and the kit's slow Liberty for pin directions and cell
functions. The tables below are its output, copied unchanged. No synthesis or layout was run
for this record.

In the flat netlist only registers and instantiated cells keep their hierarchy, as a
dotted prefix (``u_collection.out_data[0]``, ``lane_slice[1].u_lane.loop2_sum[12]``).
Every other cell has an anonymous name, so the script gives each one a unit from the
registers around it, by the first of these rules that applies:

1. A hold multiplexer, or an inverter at a register's QN or D pin, belongs to that register's
   unit.
2. Logic whose source registers are all read by one lane sub-unit alone belongs to that
   sub-unit. This keeps the BF16 rounding, which feeds the egress queue, in the lane, and
   the partial-sum bank's read multiplexer in the bank.
3. Logic whose destination registers all belong to one unit belongs to that unit.
4. Logic that reaches no register (ports only) belongs to the unit of its source registers,
   if that is one unit.
5. Anything else is glue, and is counted.

The lane's registers sit in ``ssm_lane`` itself, and its sub-units are combinational, so a
lane sub-unit's row holds the stage registers that capture its outputs (for example, the L1
registers with the update terms). The partial-sum bank row holds the bank, its write
decode and its read multiplexer. The lane pipeline row holds the valid bits, the operand
and tag delay registers, the exponent offsets, the output registers and the lane clock gate.
Both lanes are counted together.

An enable register is a register whose D pin is driven, directly or through inverters and
buffers, by a cell that has the register's own QN among its inputs, again directly or
through inverters and buffers, and whose Liberty function can both follow that input and
ignore it for some setting of its other inputs. That cell is the hold multiplexer. The kit's
register has only an inverted output (``DFFHQNx1``), so inverters at QN restore the true
value for the logic behind it, and inverters at D appear where synthesis stored a value
inverted. The totals equal the number of instances in each netlist, which the script checks.

Tile (``ssm_tile``), run unit-breakdown-1:

===============================  ======  =========  ================  =================  ===============  ==============  ===========
Unit                              Cells  Registers  Enable registers  Hold multiplexers  Inverters at QN  Inverters at D  Other logic
===============================  ======  =========  ================  =================  ===============  ==============  ===========
lane: update terms               14,332        768                 0                  0              318              74       13,172
lane: six-term align              5,031        312                 0                  0               56               0        4,663
lane: sum carry                   2,274        180                 0                  0              107              71        1,916
lane: sum round                   1,884        128                 0                  0              132               6        1,618
lane: output terms                2,892        254                 0                  0               80              25        2,533
lane: output align                1,500        156                 0                  0               54             132        1,158
lane: output carry                1,105         90                 0                  0               35              51          929
lane: output round                  661          0                 0                  0                0               0          661
lane: partial-sum bank            3,619      1,024             1,024              1,024              826               0          745
lane: lane pipeline and control   1,318        598                72                 72              513               6          129
ingress                           2,375        816               670                670              676             120           93
pair buffer                       3,134      1,034             1,034              1,034              753             280           33
column banks                      3,435      1,549             1,547              1,547               12               1          326
sequencer                         2,862        447                20                 20              365              14        2,016
egress                            2,309        718               705                705              446               7          433
collection                        3,970      1,102             1,086              1,086            1,084               8          690
tile top                             12          1                 0                  0                1               0           10
glue                                 78          0                 0                  0                0               0           78
total synthesized                52,791      9,177             6,158              6,158            5,458             795       31,203
===============================  ======  =========  ================  =================  ===============  ==============  ===========

The two lane clock gates are in the lane pipeline row, under other logic. Of the 9,177
registers, 5,445 drive an inverter from QN, and the tile holds 10,819 inverters in all. The
structural rule finds 6,158 enable registers. Synthesis names 6,155 registers as enable
registers, and 6,133 are in both sets. The rule also finds 25 sticky ``written`` bits in the
collection whose hold is part of their set logic, and misses 22 counters and pointers whose
enable is merged into the increment, so that the fed-back value passes through more than one
cell.

The glue holds 78 cells: the 16 buffers that drive ``scan_out`` from one net before scan
insertion, 23 cells of the FP32 decode of ``loop4_state`` that the update terms and the
output terms share, 10 cells of the collection's state that also feed the tile's
``sts_busy``, two reset buffers, a tie cell, and 26 cells of the handshakes among the
ingress, the pair buffer, the column banks and the sequencer.

Cluster top (``ssm_cluster``), run unit-breakdown-1, without the eight hardened tiles:

===================  ======  =========  ================  =================  ===============  ==============  ===========
Unit                  Cells  Registers  Enable registers  Hold multiplexers  Inverters at QN  Inverters at D  Other logic
===================  ======  =========  ================  =================  ===============  ==============  ===========
state in stage        3,144      1,040             1,024              1,024            1,040               0           40
state out stage       6,250      2,072             2,048              2,048            2,072               2           56
operand distributor   1,386        449               282                282              433               0          222
output pipeline       1,632        536               512                512              536               0           48
AXI registers           370         91                67                 67               79               0          133
status registers        453        113                72                 72               82               4          182
clocks and resets        34         15                 0                  0               13               1            5
top                       0          0                 0                  0                0               0            0
glue                     13          0                 0                  0                0               0           13
total synthesized    13,282      4,316             4,005              4,005            4,255               7          699
===================  ======  =========  ================  =================  ===============  ==============  ===========

The top holds 4,316 registers, 4,005 enable registers with their hold multiplexers, and
4,262 inverters at register pins. Together they make 12,583 of its 13,282 cells (95%). Every
1,024-bit state stage and the 256-bit output pipeline is a register, a hold multiplexer and
an inverter a bit. The structural rule finds 72 enable registers that synthesis does not
name as such (the AXI write data and address, the beat counter and the sticky error flags)
and misses 18 whose enable is merged into their other logic. The glue holds 13 cells: eight
port buffers with no register on either side, a tie cell and four cells of reset fan-out.

At the tile, registers, hold multiplexers and inverters at register pins make 21,588 of the
52,791 cells (41%). The storage units (ingress, pair buffer, column banks, egress and
collection) are almost entirely that, with 1,575 cells of their own logic in 15,223.

Lane against its bit widths
---------------------------

The estimate counts, for each sub-unit of one lane, the cells that its bit widths need at
this clock, from the widths in the RTL and the arithmetic of the *Bloedite-SSM
specification*, section Arithmetic:

- a product of m by n bits: one AND a partial-product bit, one full adder for each bit that
  the carry-save tree removes (m*n - 2(m + n), at least zero), and a carry-propagate adder of
  m + n bits, because the RTL registers whole products
- a carry-propagate adder: 3 cells a bit (a prefix adder), 2 a bit for an increment or a
  constant
- a shifter: one 2:1 multiplexer a bit at each stage, over the bits that can be nonzero there
- a 3:2 carry-save row: one full adder a bit, and a negation one XOR a bit
- a comparison: 2 cells a bit, and a leading-zero count 2.5 cells a bit

The figures per lane are half of the two lanes' counts. The logic is the synthesized cells
less the registers, hold multiplexers and inverters at register pins, which are taken up
after the table.

=========================  ============  ============  ========  =====
Lane sub-unit              Cells a lane  Logic a lane  Estimate  Ratio
=========================  ============  ============  ========  =====
update terms                      7,166         6,586     4,700   1.40
six-term align (two)              2,516         2,332     2,880   0.81
sum carry (two)                   1,137           958       730   1.31
sum round (two)                     942           809       930   0.87
output terms                      1,446         1,267     1,180   1.07
output align                        750           579       750   0.77
output carry                        553           465       370   1.26
output round                        331           331       370   0.89
partial-sum bank                  1,810           373       310   1.20
lane pipeline and control           659            65       100   0.65
lane                             17,308        13,762    12,320   1.12
=========================  ============  ============  ========  =====

Derivation, per lane:

- **Update terms** (4,700). Four rotation products of 8 by 24 bits: 768 partial-product
  bits, 512 full adders and four 32-bit adders (384), 1,664 in all. Eight E4M3 products of 4
  by 4 bits with 8-bit adders (about 350), and eight weight products of 8 by 8 bits: 512
  partial-product bits, 256 full adders and eight 16-bit adders (384), 1,152. Term
  exponents: four 10-bit sums and eight three-operand 10-bit sums with a constant, about 440.
  Decoding of four BF16, two FP32 and twelve E4M3 values, about 140. Two six-term prepares at
  about 450 each: a maximum of six 10-bit exponents (five comparisons and selects), six
  10-bit distances, the negative count, flip, kill and special results. The token-0 state
  select, 64.
- **Six-term align** (1,440 a part). Two 34-bit rotation rows through six shift stages (408)
  and four input rows of 16 bits widening to 35 bits (160 each, 640). Negation of six 39-bit
  rows (234), with the kill folded into the last stage. Four 39-bit carry-save rows (156).
- **Sum carry** (365 a part). Two 39-bit adders, the sum and the sum less one (234), the
  38-bit magnitude select (38) and a 38-bit leading-zero count (95).
- **Sum round** (465 a part). A 38-bit normalization shifter of six stages (228), the
  exponent, guard and sticky (30), a 31-bit increment (62), overflow and flush (20), the FP32
  result select (32), and the BF16 rounding with its two increments and selects (96).
- **Output terms** (1,180). Two products of 24 by 8 bits (832), three FP32 and two BF16
  decodes (65), three exponent sums (80), the maximum of three with its valid masks (90),
  three distances (90) and the signs and special results (20).
- **Output align** (750). The 24-bit partial sum shifted into 33 bits (182), two 34-bit
  product rows (408), three negated rows (117) and one carry-save row (39).
- **Output carry** (370) and **output round** (370) as one part of the loop's, without the
  BF16 rounding, which synthesis removes because the output never uses it.
- **Partial-sum bank** (310). A 16-to-1 read of 32 bits in four-input AND-OR cells with the
  pair-0 zero (about 290) and the write decode. Its 512 registers and 512 hold
  multiplexers follow from the RTL and are not in this column.
- **Lane pipeline** (100). Four 11-bit constant subtractions of the exponent offset and
  the valid and busy bits.

Per lane, the lane holds 1,755 registers, 548 hold multiplexers, 1,061 inverters at register
QN pins and 183 at D pins. An estimate that takes the registers and hold multiplexers as the
RTL asks for them comes to about 14,620 cells a lane, against 17,308 synthesized. The
difference of about 2,690 cells is the sum of these, less about 910 cells by which the
aligners, the roundings and the lane pipeline come in under the estimate:

- **Inverters at register pins**, about 1,240 a lane, none of which the estimate needs. The
  partial-sum bank alone has 413 for its 512 registers, where the hold multiplexer's
  feedback and the read multiplexer take the true value. The L1 registers have 159.
- **Update terms**, 1,890 a lane above the estimate (1.40 times), and the output terms
  and the bank's read 150 more. Its logic holds 1,272
  inverters a lane, 364 of them at the inverted outputs of the kit's full adder
  (``FAx1`` gives CON and SN only) and 72 behind another inverter, and it uses 540 full
  adders against about 800 in the estimate, with discrete AND, OR and AO21 cells for the
  remaining reduction and carry logic. Without its inverters it is 1.13 times the estimate.
  The twelve products each end in their own carry-propagate adder (320 adder bits a lane,
  about 960 cells of the estimate itself), because L1 registers whole products.
- **Sum carry and output carry**, 1.31 and 1.26 times (about 320 cells), with 162 and 79
  inverters a lane in their logic. Both build the 39-bit sum twice (the total and the total less one), as
  written, so each part carries two carry-propagate adders. The output sum is 39 bits wide
  where the specification bounds the three-term sum at 37.

The aligners and the roundings come in under the estimate. Their shifters are in the RTL
once each (six alignment shifters a part, three at the output, three normalization shifters
a lane) and synthesis merged the kill, the negation and the last shift stage into ``AO32``
and ``OAI22`` cells, so no shifter is duplicated in the netlist beyond what the RTL
writes.

At the estimate, a lane of this arithmetic still needs about 14,600 cells, so two lanes
alone come to about 29,000 cells and four lanes to about 58,000. The statement's 38,000 for a
four-lane tile can be approached only by narrower arithmetic within what the specification
fixes (alignment widths, one normalization, carry-save products and sums), and not by
removing the excess above alone.

What was not run or not mapped
------------------------------

The breakdown reads the synthesized netlists only. Placed and routed cells, buffers added by
repair and the clock trees are in run cell-classes-2 and not here. The glue rows above are the
cells that no single unit owns (78 at the tile, 13 at the top). The per-lane figures halve the
two lanes' counts, because synthesis may share logic between lanes (such as the decoding of
the operands that both lanes receive from the issue register), and the row does not say in
which lane a shared cell sits. The estimates are estimates, with no synthesis of the
sub-units alone.
