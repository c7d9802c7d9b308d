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
sources.VDD = [["M9", 25.620, 20.880], ["M9", 25.620, 26.880], ["M9", 25.620, 32.880], ["M9", 25.620, 100.880], ["M9", 25.620, 106.880], ["M9", 25.620, 112.880], ["M9", 25.620, 180.880], ["M9", 25.620, 186.880], ["M9", 25.620, 192.880], ["M9", 25.620, 260.880], ["M9", 25.620, 266.880], ["M9", 25.620, 272.880], ["M9", 65.620, 60.880], ["M9", 65.620, 66.880], ["M9", 65.620, 72.880], ["M9", 65.620, 140.880], ["M9", 65.620, 146.880], ["M9", 65.620, 152.880], ["M9", 65.620, 220.880], ["M9", 65.620, 226.880], ["M9", 65.620, 232.880], ["M9", 105.620, 20.880], ["M9", 105.620, 26.880], ["M9", 105.620, 32.880], ["M9", 105.620, 100.880], ["M9", 105.620, 106.880], ["M9", 105.620, 112.880], ["M9", 105.620, 180.880], ["M9", 105.620, 186.880], ["M9", 105.620, 192.880], ["M9", 105.620, 260.880], ["M9", 105.620, 266.880], ["M9", 105.620, 272.880], ["M9", 145.620, 60.880], ["M9", 145.620, 66.880], ["M9", 145.620, 72.880], ["M9", 145.620, 140.880], ["M9", 145.620, 146.880], ["M9", 145.620, 152.880], ["M9", 145.620, 220.880], ["M9", 145.620, 226.880], ["M9", 145.620, 232.880], ["M9", 185.620, 20.880], ["M9", 185.620, 26.880], ["M9", 185.620, 32.880], ["M9", 185.620, 100.880], ["M9", 185.620, 106.880], ["M9", 185.620, 112.880], ["M9", 185.620, 180.880], ["M9", 185.620, 186.880], ["M9", 185.620, 192.880], ["M9", 185.620, 260.880], ["M9", 185.620, 266.880], ["M9", 185.620, 272.880], ["M9", 225.620, 60.880], ["M9", 225.620, 66.880], ["M9", 225.620, 72.880], ["M9", 225.620, 140.880], ["M9", 225.620, 146.880], ["M9", 225.620, 152.880], ["M9", 225.620, 220.880], ["M9", 225.620, 226.880], ["M9", 225.620, 232.880], ["M9", 265.620, 20.880], ["M9", 265.620, 26.880], ["M9", 265.620, 32.880], ["M9", 265.620, 100.880], ["M9", 265.620, 106.880], ["M9", 265.620, 112.880], ["M9", 265.620, 180.880], ["M9", 265.620, 186.880], ["M9", 265.620, 192.880], ["M9", 265.620, 260.880], ["M9", 265.620, 266.880], ["M9", 265.620, 272.880], ["M9", 305.620, 60.880], ["M9", 305.620, 66.880], ["M9", 305.620, 72.880], ["M9", 305.620, 140.880], ["M9", 305.620, 146.880], ["M9", 305.620, 152.880], ["M9", 305.620, 220.880], ["M9", 305.620, 226.880], ["M9", 305.620, 232.880], ["M9", 345.620, 20.880], ["M9", 345.620, 26.880], ["M9", 345.620, 32.880], ["M9", 345.620, 100.880], ["M9", 345.620, 106.880], ["M9", 345.620, 112.880], ["M9", 345.620, 180.880], ["M9", 345.620, 186.880], ["M9", 345.620, 192.880], ["M9", 345.620, 260.880], ["M9", 345.620, 266.880], ["M9", 345.620, 272.880], ["M9", 385.620, 60.880], ["M9", 385.620, 66.880], ["M9", 385.620, 72.880], ["M9", 385.620, 140.880], ["M9", 385.620, 146.880], ["M9", 385.620, 152.880], ["M9", 385.620, 220.880], ["M9", 385.620, 226.880], ["M9", 385.620, 232.880], ["M9", 425.620, 20.880], ["M9", 425.620, 26.880], ["M9", 425.620, 32.880], ["M9", 425.620, 100.880], ["M9", 425.620, 106.880], ["M9", 425.620, 112.880], ["M9", 425.620, 180.880], ["M9", 425.620, 186.880], ["M9", 425.620, 192.880], ["M9", 425.620, 260.880], ["M9", 425.620, 266.880], ["M9", 425.620, 272.880], ["M9", 465.620, 60.880], ["M9", 465.620, 66.880], ["M9", 465.620, 72.880], ["M9", 465.620, 140.880], ["M9", 465.620, 146.880], ["M9", 465.620, 152.880], ["M9", 465.620, 220.880], ["M9", 465.620, 226.880], ["M9", 465.620, 232.880], ["M9", 505.620, 20.880], ["M9", 505.620, 26.880], ["M9", 505.620, 32.880], ["M9", 505.620, 100.880], ["M9", 505.620, 106.880], ["M9", 505.620, 112.880], ["M9", 505.620, 180.880], ["M9", 505.620, 186.880], ["M9", 505.620, 192.880], ["M9", 505.620, 260.880], ["M9", 505.620, 266.880], ["M9", 505.620, 272.880], ["M9", 545.620, 60.880], ["M9", 545.620, 66.880], ["M9", 545.620, 72.880], ["M9", 545.620, 140.880], ["M9", 545.620, 146.880], ["M9", 545.620, 152.880], ["M9", 545.620, 220.880], ["M9", 545.620, 226.880], ["M9", 545.620, 232.880]]
sources.VSS = [["M9", 22.620, 60.880], ["M9", 22.620, 66.880], ["M9", 22.620, 72.880], ["M9", 22.620, 140.880], ["M9", 22.620, 146.880], ["M9", 22.620, 152.880], ["M9", 22.620, 220.880], ["M9", 22.620, 226.880], ["M9", 22.620, 232.880], ["M9", 62.620, 20.880], ["M9", 62.620, 26.880], ["M9", 62.620, 32.880], ["M9", 62.620, 100.880], ["M9", 62.620, 106.880], ["M9", 62.620, 112.880], ["M9", 62.620, 180.880], ["M9", 62.620, 186.880], ["M9", 62.620, 192.880], ["M9", 62.620, 260.880], ["M9", 62.620, 266.880], ["M9", 62.620, 272.880], ["M9", 102.620, 60.880], ["M9", 102.620, 66.880], ["M9", 102.620, 72.880], ["M9", 102.620, 140.880], ["M9", 102.620, 146.880], ["M9", 102.620, 152.880], ["M9", 102.620, 220.880], ["M9", 102.620, 226.880], ["M9", 102.620, 232.880], ["M9", 142.620, 20.880], ["M9", 142.620, 26.880], ["M9", 142.620, 32.880], ["M9", 142.620, 100.880], ["M9", 142.620, 106.880], ["M9", 142.620, 112.880], ["M9", 142.620, 180.880], ["M9", 142.620, 186.880], ["M9", 142.620, 192.880], ["M9", 142.620, 260.880], ["M9", 142.620, 266.880], ["M9", 142.620, 272.880], ["M9", 182.620, 60.880], ["M9", 182.620, 66.880], ["M9", 182.620, 72.880], ["M9", 182.620, 140.880], ["M9", 182.620, 146.880], ["M9", 182.620, 152.880], ["M9", 182.620, 220.880], ["M9", 182.620, 226.880], ["M9", 182.620, 232.880], ["M9", 222.620, 20.880], ["M9", 222.620, 26.880], ["M9", 222.620, 32.880], ["M9", 222.620, 100.880], ["M9", 222.620, 106.880], ["M9", 222.620, 112.880], ["M9", 222.620, 180.880], ["M9", 222.620, 186.880], ["M9", 222.620, 192.880], ["M9", 222.620, 260.880], ["M9", 222.620, 266.880], ["M9", 222.620, 272.880], ["M9", 262.620, 60.880], ["M9", 262.620, 66.880], ["M9", 262.620, 72.880], ["M9", 262.620, 140.880], ["M9", 262.620, 146.880], ["M9", 262.620, 152.880], ["M9", 262.620, 220.880], ["M9", 262.620, 226.880], ["M9", 262.620, 232.880], ["M9", 302.620, 20.880], ["M9", 302.620, 26.880], ["M9", 302.620, 32.880], ["M9", 302.620, 100.880], ["M9", 302.620, 106.880], ["M9", 302.620, 112.880], ["M9", 302.620, 180.880], ["M9", 302.620, 186.880], ["M9", 302.620, 192.880], ["M9", 302.620, 260.880], ["M9", 302.620, 266.880], ["M9", 302.620, 272.880], ["M9", 342.620, 60.880], ["M9", 342.620, 66.880], ["M9", 342.620, 72.880], ["M9", 342.620, 140.880], ["M9", 342.620, 146.880], ["M9", 342.620, 152.880], ["M9", 342.620, 220.880], ["M9", 342.620, 226.880], ["M9", 342.620, 232.880], ["M9", 382.620, 20.880], ["M9", 382.620, 26.880], ["M9", 382.620, 32.880], ["M9", 382.620, 100.880], ["M9", 382.620, 106.880], ["M9", 382.620, 112.880], ["M9", 382.620, 180.880], ["M9", 382.620, 186.880], ["M9", 382.620, 192.880], ["M9", 382.620, 260.880], ["M9", 382.620, 266.880], ["M9", 382.620, 272.880], ["M9", 422.620, 60.880], ["M9", 422.620, 66.880], ["M9", 422.620, 72.880], ["M9", 422.620, 140.880], ["M9", 422.620, 146.880], ["M9", 422.620, 152.880], ["M9", 422.620, 220.880], ["M9", 422.620, 226.880], ["M9", 422.620, 232.880], ["M9", 462.620, 20.880], ["M9", 462.620, 26.880], ["M9", 462.620, 32.880], ["M9", 462.620, 100.880], ["M9", 462.620, 106.880], ["M9", 462.620, 112.880], ["M9", 462.620, 180.880], ["M9", 462.620, 186.880], ["M9", 462.620, 192.880], ["M9", 462.620, 260.880], ["M9", 462.620, 266.880], ["M9", 462.620, 272.880], ["M9", 502.620, 60.880], ["M9", 502.620, 66.880], ["M9", 502.620, 72.880], ["M9", 502.620, 140.880], ["M9", 502.620, 146.880], ["M9", 502.620, 152.880], ["M9", 502.620, 220.880], ["M9", 502.620, 226.880], ["M9", 502.620, 232.880], ["M9", 542.620, 20.880], ["M9", 542.620, 26.880], ["M9", 542.620, 32.880], ["M9", 542.620, 100.880], ["M9", 542.620, 106.880], ["M9", 542.620, 112.880], ["M9", 542.620, 180.880], ["M9", 542.620, 186.880], ["M9", 542.620, 192.880], ["M9", 542.620, 260.880], ["M9", 542.620, 266.880], ["M9", 542.620, 272.880]]
