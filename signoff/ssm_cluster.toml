include = "signoff/ssm_cluster.limits.toml"
design = "designs/ssm_cluster.json"

# axi_clk rises with every other clk edge
related_clocks = [["clk", "axi_clk"]]

# the flow's results for this level and for the tile
[vars]
build = "build/ssm_cluster"
tile = "build/ssm_tile"

[files]
synth = "$build/synth/netlist.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssm_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssm_cluster.shift.sdc"]

[[macro]]
name = "ssm_tile"
lef = "$tile/views/ssm_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/ssm_tile.slow.lib", typical = "$tile/views/ssm_tile.typical.lib", fast = "$tile/views/ssm_tile.fast.lib" }
model = [
  "rtl/common/ssm_pkg.sv",
  "rtl/common/ssm_clock_gate.sv",
  "rtl/lane/ssm_bf16_decode.sv",
  "rtl/lane/ssm_e4m3_decode.sv",
  "rtl/lane/ssm_fp32_decode.sv",
  "rtl/lane/ssm_leading_zeros.sv",
  "rtl/lane/ssm_carry_save_adder.sv",
  "rtl/lane/ssm_six_term_prepare.sv",
  "rtl/lane/ssm_update_terms.sv",
  "rtl/lane/ssm_output_terms.sv",
  "rtl/lane/ssm_six_term_align.sv",
  "rtl/lane/ssm_three_term_align.sv",
  "rtl/lane/ssm_sum_carry.sv",
  "rtl/lane/ssm_sum_round.sv",
  "rtl/lane/ssm_lane.sv",
  "rtl/tile/ssm_ingress.sv",
  "rtl/tile/ssm_pair_buffer.sv",
  "rtl/tile/ssm_column_banks.sv",
  "rtl/tile/ssm_sequencer.sv",
  "rtl/tile/ssm_egress.sv",
  "rtl/tile/ssm_collection.sv",
  "rtl/tile/ssm_tile.sv",
]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset port enters a three-flop synchronizer on its own clock"

# scan_in is timed only in shift mode, and bounded to one scan period in functional mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "functional mode holds scan_en low, so scan_in reaches only scan inputs that no flop loads"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "accesses are whole words and every writable field lies in bits 15 to 0, so the byte offset, the upper data half and its strobes reach no register"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched by location after the first placement, and the RTL ties their outputs low"

# the bench's sustained prefill run, over its measurement window
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# bump feed points from scripts/bump_sources.tcl
sources.VDD = [["M9", 23.620, 20.880], ["M9", 23.620, 26.880], ["M9", 23.620, 32.880], ["M9", 23.620, 100.880], ["M9", 23.620, 106.880], ["M9", 23.620, 112.880], ["M9", 23.620, 180.880], ["M9", 23.620, 186.880], ["M9", 23.620, 192.880], ["M9", 23.620, 260.880], ["M9", 23.620, 266.880], ["M9", 23.620, 272.880], ["M9", 63.620, 60.880], ["M9", 63.620, 66.880], ["M9", 63.620, 72.880], ["M9", 63.620, 140.880], ["M9", 63.620, 146.880], ["M9", 63.620, 152.880], ["M9", 63.620, 220.880], ["M9", 63.620, 226.880], ["M9", 63.620, 232.880], ["M9", 103.620, 20.880], ["M9", 103.620, 26.880], ["M9", 103.620, 32.880], ["M9", 103.620, 100.880], ["M9", 103.620, 106.880], ["M9", 103.620, 112.880], ["M9", 103.620, 180.880], ["M9", 103.620, 186.880], ["M9", 103.620, 192.880], ["M9", 103.620, 260.880], ["M9", 103.620, 266.880], ["M9", 103.620, 272.880], ["M9", 143.620, 60.880], ["M9", 143.620, 66.880], ["M9", 143.620, 72.880], ["M9", 143.620, 140.880], ["M9", 143.620, 146.880], ["M9", 143.620, 152.880], ["M9", 143.620, 220.880], ["M9", 143.620, 226.880], ["M9", 143.620, 232.880], ["M9", 183.620, 20.880], ["M9", 183.620, 26.880], ["M9", 183.620, 32.880], ["M9", 183.620, 100.880], ["M9", 183.620, 106.880], ["M9", 183.620, 112.880], ["M9", 183.620, 180.880], ["M9", 183.620, 186.880], ["M9", 183.620, 192.880], ["M9", 183.620, 260.880], ["M9", 183.620, 266.880], ["M9", 183.620, 272.880], ["M9", 223.620, 60.880], ["M9", 223.620, 66.880], ["M9", 223.620, 72.880], ["M9", 223.620, 140.880], ["M9", 223.620, 146.880], ["M9", 223.620, 152.880], ["M9", 223.620, 220.880], ["M9", 223.620, 226.880], ["M9", 223.620, 232.880], ["M9", 263.620, 20.880], ["M9", 263.620, 26.880], ["M9", 263.620, 32.880], ["M9", 263.620, 100.880], ["M9", 263.620, 106.880], ["M9", 263.620, 112.880], ["M9", 263.620, 180.880], ["M9", 263.620, 186.880], ["M9", 263.620, 192.880], ["M9", 263.620, 260.880], ["M9", 263.620, 266.880], ["M9", 263.620, 272.880], ["M9", 303.620, 60.880], ["M9", 303.620, 66.880], ["M9", 303.620, 72.880], ["M9", 303.620, 140.880], ["M9", 303.620, 146.880], ["M9", 303.620, 152.880], ["M9", 303.620, 220.880], ["M9", 303.620, 226.880], ["M9", 303.620, 232.880], ["M9", 343.620, 20.880], ["M9", 343.620, 26.880], ["M9", 343.620, 32.880], ["M9", 343.620, 100.880], ["M9", 343.620, 106.880], ["M9", 343.620, 112.880], ["M9", 343.620, 180.880], ["M9", 343.620, 186.880], ["M9", 343.620, 192.880], ["M9", 343.620, 260.880], ["M9", 343.620, 266.880], ["M9", 343.620, 272.880], ["M9", 383.620, 60.880], ["M9", 383.620, 66.880], ["M9", 383.620, 72.880], ["M9", 383.620, 140.880], ["M9", 383.620, 146.880], ["M9", 383.620, 152.880], ["M9", 383.620, 220.880], ["M9", 383.620, 226.880], ["M9", 383.620, 232.880], ["M9", 423.620, 20.880], ["M9", 423.620, 26.880], ["M9", 423.620, 32.880], ["M9", 423.620, 100.880], ["M9", 423.620, 106.880], ["M9", 423.620, 112.880], ["M9", 423.620, 180.880], ["M9", 423.620, 186.880], ["M9", 423.620, 192.880], ["M9", 423.620, 260.880], ["M9", 423.620, 266.880], ["M9", 423.620, 272.880], ["M9", 463.620, 60.880], ["M9", 463.620, 66.880], ["M9", 463.620, 72.880], ["M9", 463.620, 140.880], ["M9", 463.620, 146.880], ["M9", 463.620, 152.880], ["M9", 463.620, 220.880], ["M9", 463.620, 226.880], ["M9", 463.620, 232.880], ["M9", 503.620, 20.880], ["M9", 503.620, 26.880], ["M9", 503.620, 32.880], ["M9", 503.620, 100.880], ["M9", 503.620, 106.880], ["M9", 503.620, 112.880], ["M9", 503.620, 180.880], ["M9", 503.620, 186.880], ["M9", 503.620, 192.880], ["M9", 503.620, 260.880], ["M9", 503.620, 266.880], ["M9", 503.620, 272.880], ["M9", 543.620, 60.880], ["M9", 543.620, 66.880], ["M9", 543.620, 72.880], ["M9", 543.620, 140.880], ["M9", 543.620, 146.880], ["M9", 543.620, 152.880], ["M9", 543.620, 220.880], ["M9", 543.620, 226.880], ["M9", 543.620, 232.880]]
sources.VSS = [["M9", 26.620, 60.880], ["M9", 26.620, 66.880], ["M9", 26.620, 72.880], ["M9", 26.620, 140.880], ["M9", 26.620, 146.880], ["M9", 26.620, 152.880], ["M9", 26.620, 220.880], ["M9", 26.620, 226.880], ["M9", 26.620, 232.880], ["M9", 66.620, 20.880], ["M9", 66.620, 26.880], ["M9", 66.620, 32.880], ["M9", 66.620, 100.880], ["M9", 66.620, 106.880], ["M9", 66.620, 112.880], ["M9", 66.620, 180.880], ["M9", 66.620, 186.880], ["M9", 66.620, 192.880], ["M9", 66.620, 260.880], ["M9", 66.620, 266.880], ["M9", 66.620, 272.880], ["M9", 106.620, 60.880], ["M9", 106.620, 66.880], ["M9", 106.620, 72.880], ["M9", 106.620, 140.880], ["M9", 106.620, 146.880], ["M9", 106.620, 152.880], ["M9", 106.620, 220.880], ["M9", 106.620, 226.880], ["M9", 106.620, 232.880], ["M9", 146.620, 20.880], ["M9", 146.620, 26.880], ["M9", 146.620, 32.880], ["M9", 146.620, 100.880], ["M9", 146.620, 106.880], ["M9", 146.620, 112.880], ["M9", 146.620, 180.880], ["M9", 146.620, 186.880], ["M9", 146.620, 192.880], ["M9", 146.620, 260.880], ["M9", 146.620, 266.880], ["M9", 146.620, 272.880], ["M9", 186.620, 60.880], ["M9", 186.620, 66.880], ["M9", 186.620, 72.880], ["M9", 186.620, 140.880], ["M9", 186.620, 146.880], ["M9", 186.620, 152.880], ["M9", 186.620, 220.880], ["M9", 186.620, 226.880], ["M9", 186.620, 232.880], ["M9", 226.620, 20.880], ["M9", 226.620, 26.880], ["M9", 226.620, 32.880], ["M9", 226.620, 100.880], ["M9", 226.620, 106.880], ["M9", 226.620, 112.880], ["M9", 226.620, 180.880], ["M9", 226.620, 186.880], ["M9", 226.620, 192.880], ["M9", 226.620, 260.880], ["M9", 226.620, 266.880], ["M9", 226.620, 272.880], ["M9", 266.620, 60.880], ["M9", 266.620, 66.880], ["M9", 266.620, 72.880], ["M9", 266.620, 140.880], ["M9", 266.620, 146.880], ["M9", 266.620, 152.880], ["M9", 266.620, 220.880], ["M9", 266.620, 226.880], ["M9", 266.620, 232.880], ["M9", 306.620, 20.880], ["M9", 306.620, 26.880], ["M9", 306.620, 32.880], ["M9", 306.620, 100.880], ["M9", 306.620, 106.880], ["M9", 306.620, 112.880], ["M9", 306.620, 180.880], ["M9", 306.620, 186.880], ["M9", 306.620, 192.880], ["M9", 306.620, 260.880], ["M9", 306.620, 266.880], ["M9", 306.620, 272.880], ["M9", 346.620, 60.880], ["M9", 346.620, 66.880], ["M9", 346.620, 72.880], ["M9", 346.620, 140.880], ["M9", 346.620, 146.880], ["M9", 346.620, 152.880], ["M9", 346.620, 220.880], ["M9", 346.620, 226.880], ["M9", 346.620, 232.880], ["M9", 386.620, 20.880], ["M9", 386.620, 26.880], ["M9", 386.620, 32.880], ["M9", 386.620, 100.880], ["M9", 386.620, 106.880], ["M9", 386.620, 112.880], ["M9", 386.620, 180.880], ["M9", 386.620, 186.880], ["M9", 386.620, 192.880], ["M9", 386.620, 260.880], ["M9", 386.620, 266.880], ["M9", 386.620, 272.880], ["M9", 426.620, 60.880], ["M9", 426.620, 66.880], ["M9", 426.620, 72.880], ["M9", 426.620, 140.880], ["M9", 426.620, 146.880], ["M9", 426.620, 152.880], ["M9", 426.620, 220.880], ["M9", 426.620, 226.880], ["M9", 426.620, 232.880], ["M9", 466.620, 20.880], ["M9", 466.620, 26.880], ["M9", 466.620, 32.880], ["M9", 466.620, 100.880], ["M9", 466.620, 106.880], ["M9", 466.620, 112.880], ["M9", 466.620, 180.880], ["M9", 466.620, 186.880], ["M9", 466.620, 192.880], ["M9", 466.620, 260.880], ["M9", 466.620, 266.880], ["M9", 466.620, 272.880], ["M9", 506.620, 60.880], ["M9", 506.620, 66.880], ["M9", 506.620, 72.880], ["M9", 506.620, 140.880], ["M9", 506.620, 146.880], ["M9", 506.620, 152.880], ["M9", 506.620, 220.880], ["M9", 506.620, 226.880], ["M9", 506.620, 232.880], ["M9", 546.620, 20.880], ["M9", 546.620, 26.880], ["M9", 546.620, 32.880], ["M9", 546.620, 100.880], ["M9", 546.620, 106.880], ["M9", 546.620, 112.880], ["M9", 546.620, 180.880], ["M9", 546.620, 186.880], ["M9", 546.620, 192.880], ["M9", 546.620, 260.880], ["M9", 546.620, 266.880], ["M9", 546.620, 272.880]]
