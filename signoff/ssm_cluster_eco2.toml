include = "signoff/ssm_cluster.limits.toml"
design = "designs/ssm_cluster_eco2.json"

# axi_clk rises with every other clk edge
related_clocks = [["clk", "axi_clk"]]

# ECO 2 on release 1.2: the top's RTL and layout are release 1.2's, and the tile's RTL is ECO 2's
[vars]
build = "build/eco1/ssm_cluster"
tile = "build/eco1/ssm_tile"
release = "build/ssm_cluster"

[files]
synth = "$build/synth/netlist.v"
def = "$build/final.def"
gds = "$build/final.gds"

# the top's own layout is release 1.1's, cell for cell and wire for wire
[frozen]
start = "$release/final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "ECO 1 changes the tile alone, and the top takes the patched tile's views in place of release 1.1's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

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
  "build/eco2/src/rtl/common/ssm_pkg.sv",
  "build/eco2/src/rtl/common/ssm_clock_gate.sv",
  "build/eco2/src/rtl/lane/ssm_bf16_decode.sv",
  "build/eco2/src/rtl/lane/ssm_e4m3_decode.sv",
  "build/eco2/src/rtl/lane/ssm_fp32_decode.sv",
  "build/eco2/src/rtl/lane/ssm_leading_zeros.sv",
  "build/eco2/src/rtl/lane/ssm_carry_save_adder.sv",
  "build/eco2/src/rtl/lane/ssm_six_term_prepare.sv",
  "build/eco2/src/rtl/lane/ssm_update_terms.sv",
  "build/eco2/src/rtl/lane/ssm_output_terms.sv",
  "build/eco2/src/rtl/lane/ssm_six_term_align.sv",
  "build/eco2/src/rtl/lane/ssm_three_term_align.sv",
  "build/eco2/src/rtl/lane/ssm_sum_carry.sv",
  "build/eco2/src/rtl/lane/ssm_sum_round.sv",
  "build/eco2/src/rtl/lane/ssm_lane.sv",
  "build/eco2/src/rtl/tile/ssm_ingress.sv",
  "build/eco2/src/rtl/tile/ssm_pair_buffer.sv",
  "build/eco2/src/rtl/tile/ssm_column_banks.sv",
  "build/eco2/src/rtl/tile/ssm_sequencer.sv",
  "build/eco2/src/rtl/tile/ssm_egress.sv",
  "build/eco2/src/rtl/tile/ssm_collection.sv",
  "build/eco2/src/rtl/tile/ssm_tile.sv",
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

# The top's own cells draw most in the K = 1 phase and the tiles in the K = 4 phase. Each tile
# counts with its own run's power, so the top's window is K = 1 and the tiles' stays K = 4.
[power]
workload = "test=workload"
from_ns = "power_k1_start_ns"
to_ns = "power_k1_end_ns"

# bump feed points from scripts/bump_sources.tcl
sources.VDD = [["M9", 25.740, 32.240], ["M9", 25.740, 38.240], ["M9", 25.740, 44.240], ["M9", 34.140, 32.240], ["M9", 34.140, 38.240], ["M9", 34.140, 44.240], ["M9", 25.740, 112.240], ["M9", 25.740, 118.240], ["M9", 25.740, 124.240], ["M9", 34.140, 112.240], ["M9", 34.140, 118.240], ["M9", 34.140, 124.240], ["M9", 25.740, 192.240], ["M9", 25.740, 198.240], ["M9", 25.740, 204.240], ["M9", 34.140, 192.240], ["M9", 34.140, 198.240], ["M9", 34.140, 204.240], ["M9", 65.740, 72.240], ["M9", 65.740, 78.240], ["M9", 65.740, 84.240], ["M9", 74.140, 72.240], ["M9", 74.140, 78.240], ["M9", 74.140, 84.240], ["M9", 65.740, 152.240], ["M9", 65.740, 158.240], ["M9", 65.740, 164.240], ["M9", 74.140, 152.240], ["M9", 74.140, 158.240], ["M9", 74.140, 164.240], ["M9", 65.740, 232.240], ["M9", 65.740, 238.240], ["M9", 65.740, 244.240], ["M9", 74.140, 232.240], ["M9", 74.140, 238.240], ["M9", 74.140, 244.240], ["M9", 105.740, 32.240], ["M9", 105.740, 38.240], ["M9", 105.740, 44.240], ["M9", 114.140, 32.240], ["M9", 114.140, 38.240], ["M9", 114.140, 44.240], ["M9", 105.740, 112.240], ["M9", 105.740, 118.240], ["M9", 105.740, 124.240], ["M9", 114.140, 112.240], ["M9", 114.140, 118.240], ["M9", 114.140, 124.240], ["M9", 105.740, 192.240], ["M9", 105.740, 198.240], ["M9", 105.740, 204.240], ["M9", 114.140, 192.240], ["M9", 114.140, 198.240], ["M9", 114.140, 204.240], ["M9", 145.740, 72.240], ["M9", 145.740, 78.240], ["M9", 145.740, 84.240], ["M9", 154.140, 72.240], ["M9", 154.140, 78.240], ["M9", 154.140, 84.240], ["M9", 145.740, 152.240], ["M9", 145.740, 158.240], ["M9", 145.740, 164.240], ["M9", 154.140, 152.240], ["M9", 154.140, 158.240], ["M9", 154.140, 164.240], ["M9", 145.740, 232.240], ["M9", 145.740, 238.240], ["M9", 145.740, 244.240], ["M9", 154.140, 232.240], ["M9", 154.140, 238.240], ["M9", 154.140, 244.240], ["M9", 185.740, 32.240], ["M9", 185.740, 38.240], ["M9", 185.740, 44.240], ["M9", 194.140, 32.240], ["M9", 194.140, 38.240], ["M9", 194.140, 44.240], ["M9", 185.740, 112.240], ["M9", 185.740, 118.240], ["M9", 185.740, 124.240], ["M9", 194.140, 112.240], ["M9", 194.140, 118.240], ["M9", 194.140, 124.240], ["M9", 185.740, 192.240], ["M9", 185.740, 198.240], ["M9", 185.740, 204.240], ["M9", 194.140, 192.240], ["M9", 194.140, 198.240], ["M9", 194.140, 204.240], ["M9", 225.740, 72.240], ["M9", 225.740, 78.240], ["M9", 225.740, 84.240], ["M9", 234.140, 72.240], ["M9", 234.140, 78.240], ["M9", 234.140, 84.240], ["M9", 225.740, 152.240], ["M9", 225.740, 158.240], ["M9", 225.740, 164.240], ["M9", 234.140, 152.240], ["M9", 234.140, 158.240], ["M9", 234.140, 164.240], ["M9", 225.740, 232.240], ["M9", 225.740, 238.240], ["M9", 225.740, 244.240], ["M9", 234.140, 232.240], ["M9", 234.140, 238.240], ["M9", 234.140, 244.240], ["M9", 265.740, 32.240], ["M9", 265.740, 38.240], ["M9", 265.740, 44.240], ["M9", 274.140, 32.240], ["M9", 274.140, 38.240], ["M9", 274.140, 44.240], ["M9", 265.740, 112.240], ["M9", 265.740, 118.240], ["M9", 265.740, 124.240], ["M9", 274.140, 112.240], ["M9", 274.140, 118.240], ["M9", 274.140, 124.240], ["M9", 265.740, 192.240], ["M9", 265.740, 198.240], ["M9", 265.740, 204.240], ["M9", 274.140, 192.240], ["M9", 274.140, 198.240], ["M9", 274.140, 204.240], ["M9", 305.740, 72.240], ["M9", 305.740, 78.240], ["M9", 305.740, 84.240], ["M9", 314.140, 72.240], ["M9", 314.140, 78.240], ["M9", 314.140, 84.240], ["M9", 305.740, 152.240], ["M9", 305.740, 158.240], ["M9", 305.740, 164.240], ["M9", 314.140, 152.240], ["M9", 314.140, 158.240], ["M9", 314.140, 164.240], ["M9", 305.740, 232.240], ["M9", 305.740, 238.240], ["M9", 305.740, 244.240], ["M9", 314.140, 232.240], ["M9", 314.140, 238.240], ["M9", 314.140, 244.240], ["M9", 345.740, 32.240], ["M9", 345.740, 38.240], ["M9", 345.740, 44.240], ["M9", 354.140, 32.240], ["M9", 354.140, 38.240], ["M9", 354.140, 44.240], ["M9", 345.740, 112.240], ["M9", 345.740, 118.240], ["M9", 345.740, 124.240], ["M9", 354.140, 112.240], ["M9", 354.140, 118.240], ["M9", 354.140, 124.240], ["M9", 345.740, 192.240], ["M9", 345.740, 198.240], ["M9", 345.740, 204.240], ["M9", 354.140, 192.240], ["M9", 354.140, 198.240], ["M9", 354.140, 204.240], ["M9", 385.740, 72.240], ["M9", 385.740, 78.240], ["M9", 385.740, 84.240], ["M9", 394.140, 72.240], ["M9", 394.140, 78.240], ["M9", 394.140, 84.240], ["M9", 385.740, 152.240], ["M9", 385.740, 158.240], ["M9", 385.740, 164.240], ["M9", 394.140, 152.240], ["M9", 394.140, 158.240], ["M9", 394.140, 164.240], ["M9", 385.740, 232.240], ["M9", 385.740, 238.240], ["M9", 385.740, 244.240], ["M9", 394.140, 232.240], ["M9", 394.140, 238.240], ["M9", 394.140, 244.240], ["M9", 425.740, 32.240], ["M9", 425.740, 38.240], ["M9", 425.740, 44.240], ["M9", 434.140, 32.240], ["M9", 434.140, 38.240], ["M9", 434.140, 44.240], ["M9", 425.740, 112.240], ["M9", 425.740, 118.240], ["M9", 425.740, 124.240], ["M9", 434.140, 112.240], ["M9", 434.140, 118.240], ["M9", 434.140, 124.240], ["M9", 425.740, 192.240], ["M9", 425.740, 198.240], ["M9", 425.740, 204.240], ["M9", 434.140, 192.240], ["M9", 434.140, 198.240], ["M9", 434.140, 204.240], ["M9", 465.740, 72.240], ["M9", 465.740, 78.240], ["M9", 465.740, 84.240], ["M9", 474.140, 72.240], ["M9", 474.140, 78.240], ["M9", 474.140, 84.240], ["M9", 465.740, 152.240], ["M9", 465.740, 158.240], ["M9", 465.740, 164.240], ["M9", 474.140, 152.240], ["M9", 474.140, 158.240], ["M9", 474.140, 164.240], ["M9", 465.740, 232.240], ["M9", 465.740, 238.240], ["M9", 465.740, 244.240], ["M9", 474.140, 232.240], ["M9", 474.140, 238.240], ["M9", 474.140, 244.240], ["M9", 505.740, 32.240], ["M9", 505.740, 38.240], ["M9", 505.740, 44.240], ["M9", 514.140, 32.240], ["M9", 514.140, 38.240], ["M9", 514.140, 44.240], ["M9", 505.740, 112.240], ["M9", 505.740, 118.240], ["M9", 505.740, 124.240], ["M9", 514.140, 112.240], ["M9", 514.140, 118.240], ["M9", 514.140, 124.240], ["M9", 505.740, 192.240], ["M9", 505.740, 198.240], ["M9", 505.740, 204.240], ["M9", 514.140, 192.240], ["M9", 514.140, 198.240], ["M9", 514.140, 204.240]]
sources.VSS = [["M9", 21.540, 72.240], ["M9", 21.540, 78.240], ["M9", 21.540, 84.240], ["M9", 29.940, 72.240], ["M9", 29.940, 78.240], ["M9", 29.940, 84.240], ["M9", 21.540, 152.240], ["M9", 21.540, 158.240], ["M9", 21.540, 164.240], ["M9", 29.940, 152.240], ["M9", 29.940, 158.240], ["M9", 29.940, 164.240], ["M9", 21.540, 232.240], ["M9", 21.540, 238.240], ["M9", 21.540, 244.240], ["M9", 29.940, 232.240], ["M9", 29.940, 238.240], ["M9", 29.940, 244.240], ["M9", 61.540, 32.240], ["M9", 61.540, 38.240], ["M9", 61.540, 44.240], ["M9", 69.940, 32.240], ["M9", 69.940, 38.240], ["M9", 69.940, 44.240], ["M9", 61.540, 112.240], ["M9", 61.540, 118.240], ["M9", 61.540, 124.240], ["M9", 69.940, 112.240], ["M9", 69.940, 118.240], ["M9", 69.940, 124.240], ["M9", 61.540, 192.240], ["M9", 61.540, 198.240], ["M9", 61.540, 204.240], ["M9", 69.940, 192.240], ["M9", 69.940, 198.240], ["M9", 69.940, 204.240], ["M9", 101.540, 72.240], ["M9", 101.540, 78.240], ["M9", 101.540, 84.240], ["M9", 109.940, 72.240], ["M9", 109.940, 78.240], ["M9", 109.940, 84.240], ["M9", 101.540, 152.240], ["M9", 101.540, 158.240], ["M9", 101.540, 164.240], ["M9", 109.940, 152.240], ["M9", 109.940, 158.240], ["M9", 109.940, 164.240], ["M9", 101.540, 232.240], ["M9", 101.540, 238.240], ["M9", 101.540, 244.240], ["M9", 109.940, 232.240], ["M9", 109.940, 238.240], ["M9", 109.940, 244.240], ["M9", 141.540, 32.240], ["M9", 141.540, 38.240], ["M9", 141.540, 44.240], ["M9", 149.940, 32.240], ["M9", 149.940, 38.240], ["M9", 149.940, 44.240], ["M9", 141.540, 112.240], ["M9", 141.540, 118.240], ["M9", 141.540, 124.240], ["M9", 149.940, 112.240], ["M9", 149.940, 118.240], ["M9", 149.940, 124.240], ["M9", 141.540, 192.240], ["M9", 141.540, 198.240], ["M9", 141.540, 204.240], ["M9", 149.940, 192.240], ["M9", 149.940, 198.240], ["M9", 149.940, 204.240], ["M9", 181.540, 72.240], ["M9", 181.540, 78.240], ["M9", 181.540, 84.240], ["M9", 189.940, 72.240], ["M9", 189.940, 78.240], ["M9", 189.940, 84.240], ["M9", 181.540, 152.240], ["M9", 181.540, 158.240], ["M9", 181.540, 164.240], ["M9", 189.940, 152.240], ["M9", 189.940, 158.240], ["M9", 189.940, 164.240], ["M9", 181.540, 232.240], ["M9", 181.540, 238.240], ["M9", 181.540, 244.240], ["M9", 189.940, 232.240], ["M9", 189.940, 238.240], ["M9", 189.940, 244.240], ["M9", 221.540, 32.240], ["M9", 221.540, 38.240], ["M9", 221.540, 44.240], ["M9", 229.940, 32.240], ["M9", 229.940, 38.240], ["M9", 229.940, 44.240], ["M9", 221.540, 112.240], ["M9", 221.540, 118.240], ["M9", 221.540, 124.240], ["M9", 229.940, 112.240], ["M9", 229.940, 118.240], ["M9", 229.940, 124.240], ["M9", 221.540, 192.240], ["M9", 221.540, 198.240], ["M9", 221.540, 204.240], ["M9", 229.940, 192.240], ["M9", 229.940, 198.240], ["M9", 229.940, 204.240], ["M9", 261.540, 72.240], ["M9", 261.540, 78.240], ["M9", 261.540, 84.240], ["M9", 269.940, 72.240], ["M9", 269.940, 78.240], ["M9", 269.940, 84.240], ["M9", 261.540, 152.240], ["M9", 261.540, 158.240], ["M9", 261.540, 164.240], ["M9", 269.940, 152.240], ["M9", 269.940, 158.240], ["M9", 269.940, 164.240], ["M9", 261.540, 232.240], ["M9", 261.540, 238.240], ["M9", 261.540, 244.240], ["M9", 269.940, 232.240], ["M9", 269.940, 238.240], ["M9", 269.940, 244.240], ["M9", 301.540, 32.240], ["M9", 301.540, 38.240], ["M9", 301.540, 44.240], ["M9", 309.940, 32.240], ["M9", 309.940, 38.240], ["M9", 309.940, 44.240], ["M9", 301.540, 112.240], ["M9", 301.540, 118.240], ["M9", 301.540, 124.240], ["M9", 309.940, 112.240], ["M9", 309.940, 118.240], ["M9", 309.940, 124.240], ["M9", 301.540, 192.240], ["M9", 301.540, 198.240], ["M9", 301.540, 204.240], ["M9", 309.940, 192.240], ["M9", 309.940, 198.240], ["M9", 309.940, 204.240], ["M9", 341.540, 72.240], ["M9", 341.540, 78.240], ["M9", 341.540, 84.240], ["M9", 349.940, 72.240], ["M9", 349.940, 78.240], ["M9", 349.940, 84.240], ["M9", 341.540, 152.240], ["M9", 341.540, 158.240], ["M9", 341.540, 164.240], ["M9", 349.940, 152.240], ["M9", 349.940, 158.240], ["M9", 349.940, 164.240], ["M9", 341.540, 232.240], ["M9", 341.540, 238.240], ["M9", 341.540, 244.240], ["M9", 349.940, 232.240], ["M9", 349.940, 238.240], ["M9", 349.940, 244.240], ["M9", 381.540, 32.240], ["M9", 381.540, 38.240], ["M9", 381.540, 44.240], ["M9", 389.940, 32.240], ["M9", 389.940, 38.240], ["M9", 389.940, 44.240], ["M9", 381.540, 112.240], ["M9", 381.540, 118.240], ["M9", 381.540, 124.240], ["M9", 389.940, 112.240], ["M9", 389.940, 118.240], ["M9", 389.940, 124.240], ["M9", 381.540, 192.240], ["M9", 381.540, 198.240], ["M9", 381.540, 204.240], ["M9", 389.940, 192.240], ["M9", 389.940, 198.240], ["M9", 389.940, 204.240], ["M9", 421.540, 72.240], ["M9", 421.540, 78.240], ["M9", 421.540, 84.240], ["M9", 429.940, 72.240], ["M9", 429.940, 78.240], ["M9", 429.940, 84.240], ["M9", 421.540, 152.240], ["M9", 421.540, 158.240], ["M9", 421.540, 164.240], ["M9", 429.940, 152.240], ["M9", 429.940, 158.240], ["M9", 429.940, 164.240], ["M9", 421.540, 232.240], ["M9", 421.540, 238.240], ["M9", 421.540, 244.240], ["M9", 429.940, 232.240], ["M9", 429.940, 238.240], ["M9", 429.940, 244.240], ["M9", 461.540, 32.240], ["M9", 461.540, 38.240], ["M9", 461.540, 44.240], ["M9", 469.940, 32.240], ["M9", 469.940, 38.240], ["M9", 469.940, 44.240], ["M9", 461.540, 112.240], ["M9", 461.540, 118.240], ["M9", 461.540, 124.240], ["M9", 469.940, 112.240], ["M9", 469.940, 118.240], ["M9", 469.940, 124.240], ["M9", 461.540, 192.240], ["M9", 461.540, 198.240], ["M9", 461.540, 204.240], ["M9", 469.940, 192.240], ["M9", 469.940, 198.240], ["M9", 469.940, 204.240], ["M9", 501.540, 72.240], ["M9", 501.540, 78.240], ["M9", 501.540, 84.240], ["M9", 509.940, 72.240], ["M9", 509.940, 78.240], ["M9", 509.940, 84.240], ["M9", 501.540, 152.240], ["M9", 501.540, 158.240], ["M9", 501.540, 164.240], ["M9", 509.940, 152.240], ["M9", 509.940, 158.240], ["M9", 509.940, 164.240], ["M9", 501.540, 232.240], ["M9", 501.540, 238.240], ["M9", 501.540, 244.240], ["M9", 509.940, 232.240], ["M9", 509.940, 238.240], ["M9", 509.940, 244.240]]
