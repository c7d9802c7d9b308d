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

# The top's own cells draw most in the K = 1 phase and the tiles in the K = 4 phase. Each tile
# counts with its own run's power, so the top's window is K = 1 and the tiles' stays K = 4.
[power]
workload = "test=workload"
from_ns = "power_k1_start_ns"
to_ns = "power_k1_end_ns"

# bump feed points from scripts/bump_sources.tcl
sources.VDD = [["M9", 23.020, 20.880], ["M9", 23.020, 26.880], ["M9", 23.020, 32.880], ["M9", 31.420, 20.880], ["M9", 31.420, 26.880], ["M9", 31.420, 32.880], ["M9", 23.020, 100.880], ["M9", 23.020, 106.880], ["M9", 23.020, 112.880], ["M9", 31.420, 100.880], ["M9", 31.420, 106.880], ["M9", 31.420, 112.880], ["M9", 23.020, 180.880], ["M9", 23.020, 186.880], ["M9", 23.020, 192.880], ["M9", 31.420, 180.880], ["M9", 31.420, 186.880], ["M9", 31.420, 192.880], ["M9", 23.020, 260.880], ["M9", 23.020, 266.880], ["M9", 23.020, 272.880], ["M9", 31.420, 260.880], ["M9", 31.420, 266.880], ["M9", 31.420, 272.880], ["M9", 63.020, 60.880], ["M9", 63.020, 66.880], ["M9", 63.020, 72.880], ["M9", 71.420, 60.880], ["M9", 71.420, 66.880], ["M9", 71.420, 72.880], ["M9", 63.020, 140.880], ["M9", 63.020, 146.880], ["M9", 63.020, 152.880], ["M9", 71.420, 140.880], ["M9", 71.420, 146.880], ["M9", 71.420, 152.880], ["M9", 63.020, 220.880], ["M9", 63.020, 226.880], ["M9", 63.020, 232.880], ["M9", 71.420, 220.880], ["M9", 71.420, 226.880], ["M9", 71.420, 232.880], ["M9", 103.020, 20.880], ["M9", 103.020, 26.880], ["M9", 103.020, 32.880], ["M9", 111.420, 20.880], ["M9", 111.420, 26.880], ["M9", 111.420, 32.880], ["M9", 103.020, 100.880], ["M9", 103.020, 106.880], ["M9", 103.020, 112.880], ["M9", 111.420, 100.880], ["M9", 111.420, 106.880], ["M9", 111.420, 112.880], ["M9", 103.020, 180.880], ["M9", 103.020, 186.880], ["M9", 103.020, 192.880], ["M9", 111.420, 180.880], ["M9", 111.420, 186.880], ["M9", 111.420, 192.880], ["M9", 103.020, 260.880], ["M9", 103.020, 266.880], ["M9", 103.020, 272.880], ["M9", 111.420, 260.880], ["M9", 111.420, 266.880], ["M9", 111.420, 272.880], ["M9", 143.020, 60.880], ["M9", 143.020, 66.880], ["M9", 143.020, 72.880], ["M9", 151.420, 60.880], ["M9", 151.420, 66.880], ["M9", 151.420, 72.880], ["M9", 143.020, 140.880], ["M9", 143.020, 146.880], ["M9", 143.020, 152.880], ["M9", 151.420, 140.880], ["M9", 151.420, 146.880], ["M9", 151.420, 152.880], ["M9", 143.020, 220.880], ["M9", 143.020, 226.880], ["M9", 143.020, 232.880], ["M9", 151.420, 220.880], ["M9", 151.420, 226.880], ["M9", 151.420, 232.880], ["M9", 183.020, 20.880], ["M9", 183.020, 26.880], ["M9", 183.020, 32.880], ["M9", 191.420, 20.880], ["M9", 191.420, 26.880], ["M9", 191.420, 32.880], ["M9", 183.020, 100.880], ["M9", 183.020, 106.880], ["M9", 183.020, 112.880], ["M9", 191.420, 100.880], ["M9", 191.420, 106.880], ["M9", 191.420, 112.880], ["M9", 183.020, 180.880], ["M9", 183.020, 186.880], ["M9", 183.020, 192.880], ["M9", 191.420, 180.880], ["M9", 191.420, 186.880], ["M9", 191.420, 192.880], ["M9", 183.020, 260.880], ["M9", 183.020, 266.880], ["M9", 183.020, 272.880], ["M9", 191.420, 260.880], ["M9", 191.420, 266.880], ["M9", 191.420, 272.880], ["M9", 223.020, 60.880], ["M9", 223.020, 66.880], ["M9", 223.020, 72.880], ["M9", 231.420, 60.880], ["M9", 231.420, 66.880], ["M9", 231.420, 72.880], ["M9", 223.020, 140.880], ["M9", 223.020, 146.880], ["M9", 223.020, 152.880], ["M9", 231.420, 140.880], ["M9", 231.420, 146.880], ["M9", 231.420, 152.880], ["M9", 223.020, 220.880], ["M9", 223.020, 226.880], ["M9", 223.020, 232.880], ["M9", 231.420, 220.880], ["M9", 231.420, 226.880], ["M9", 231.420, 232.880], ["M9", 263.020, 20.880], ["M9", 263.020, 26.880], ["M9", 263.020, 32.880], ["M9", 271.420, 20.880], ["M9", 271.420, 26.880], ["M9", 271.420, 32.880], ["M9", 263.020, 100.880], ["M9", 263.020, 106.880], ["M9", 263.020, 112.880], ["M9", 271.420, 100.880], ["M9", 271.420, 106.880], ["M9", 271.420, 112.880], ["M9", 263.020, 180.880], ["M9", 263.020, 186.880], ["M9", 263.020, 192.880], ["M9", 271.420, 180.880], ["M9", 271.420, 186.880], ["M9", 271.420, 192.880], ["M9", 263.020, 260.880], ["M9", 263.020, 266.880], ["M9", 263.020, 272.880], ["M9", 271.420, 260.880], ["M9", 271.420, 266.880], ["M9", 271.420, 272.880], ["M9", 303.020, 60.880], ["M9", 303.020, 66.880], ["M9", 303.020, 72.880], ["M9", 311.420, 60.880], ["M9", 311.420, 66.880], ["M9", 311.420, 72.880], ["M9", 303.020, 140.880], ["M9", 303.020, 146.880], ["M9", 303.020, 152.880], ["M9", 311.420, 140.880], ["M9", 311.420, 146.880], ["M9", 311.420, 152.880], ["M9", 303.020, 220.880], ["M9", 303.020, 226.880], ["M9", 303.020, 232.880], ["M9", 311.420, 220.880], ["M9", 311.420, 226.880], ["M9", 311.420, 232.880], ["M9", 343.020, 20.880], ["M9", 343.020, 26.880], ["M9", 343.020, 32.880], ["M9", 351.420, 20.880], ["M9", 351.420, 26.880], ["M9", 351.420, 32.880], ["M9", 343.020, 100.880], ["M9", 343.020, 106.880], ["M9", 343.020, 112.880], ["M9", 351.420, 100.880], ["M9", 351.420, 106.880], ["M9", 351.420, 112.880], ["M9", 343.020, 180.880], ["M9", 343.020, 186.880], ["M9", 343.020, 192.880], ["M9", 351.420, 180.880], ["M9", 351.420, 186.880], ["M9", 351.420, 192.880], ["M9", 343.020, 260.880], ["M9", 343.020, 266.880], ["M9", 343.020, 272.880], ["M9", 351.420, 260.880], ["M9", 351.420, 266.880], ["M9", 351.420, 272.880], ["M9", 383.020, 60.880], ["M9", 383.020, 66.880], ["M9", 383.020, 72.880], ["M9", 391.420, 60.880], ["M9", 391.420, 66.880], ["M9", 391.420, 72.880], ["M9", 383.020, 140.880], ["M9", 383.020, 146.880], ["M9", 383.020, 152.880], ["M9", 391.420, 140.880], ["M9", 391.420, 146.880], ["M9", 391.420, 152.880], ["M9", 383.020, 220.880], ["M9", 383.020, 226.880], ["M9", 383.020, 232.880], ["M9", 391.420, 220.880], ["M9", 391.420, 226.880], ["M9", 391.420, 232.880], ["M9", 423.020, 20.880], ["M9", 423.020, 26.880], ["M9", 423.020, 32.880], ["M9", 431.420, 20.880], ["M9", 431.420, 26.880], ["M9", 431.420, 32.880], ["M9", 423.020, 100.880], ["M9", 423.020, 106.880], ["M9", 423.020, 112.880], ["M9", 431.420, 100.880], ["M9", 431.420, 106.880], ["M9", 431.420, 112.880], ["M9", 423.020, 180.880], ["M9", 423.020, 186.880], ["M9", 423.020, 192.880], ["M9", 431.420, 180.880], ["M9", 431.420, 186.880], ["M9", 431.420, 192.880], ["M9", 423.020, 260.880], ["M9", 423.020, 266.880], ["M9", 423.020, 272.880], ["M9", 431.420, 260.880], ["M9", 431.420, 266.880], ["M9", 431.420, 272.880], ["M9", 463.020, 60.880], ["M9", 463.020, 66.880], ["M9", 463.020, 72.880], ["M9", 471.420, 60.880], ["M9", 471.420, 66.880], ["M9", 471.420, 72.880], ["M9", 463.020, 140.880], ["M9", 463.020, 146.880], ["M9", 463.020, 152.880], ["M9", 471.420, 140.880], ["M9", 471.420, 146.880], ["M9", 471.420, 152.880], ["M9", 463.020, 220.880], ["M9", 463.020, 226.880], ["M9", 463.020, 232.880], ["M9", 471.420, 220.880], ["M9", 471.420, 226.880], ["M9", 471.420, 232.880], ["M9", 503.020, 20.880], ["M9", 503.020, 26.880], ["M9", 503.020, 32.880], ["M9", 511.420, 20.880], ["M9", 511.420, 26.880], ["M9", 511.420, 32.880], ["M9", 503.020, 100.880], ["M9", 503.020, 106.880], ["M9", 503.020, 112.880], ["M9", 511.420, 100.880], ["M9", 511.420, 106.880], ["M9", 511.420, 112.880], ["M9", 503.020, 180.880], ["M9", 503.020, 186.880], ["M9", 503.020, 192.880], ["M9", 511.420, 180.880], ["M9", 511.420, 186.880], ["M9", 511.420, 192.880], ["M9", 503.020, 260.880], ["M9", 503.020, 266.880], ["M9", 503.020, 272.880], ["M9", 511.420, 260.880], ["M9", 511.420, 266.880], ["M9", 511.420, 272.880], ["M9", 543.020, 60.880], ["M9", 543.020, 66.880], ["M9", 543.020, 72.880], ["M9", 551.420, 60.880], ["M9", 551.420, 66.880], ["M9", 551.420, 72.880], ["M9", 543.020, 140.880], ["M9", 543.020, 146.880], ["M9", 543.020, 152.880], ["M9", 551.420, 140.880], ["M9", 551.420, 146.880], ["M9", 551.420, 152.880], ["M9", 543.020, 220.880], ["M9", 543.020, 226.880], ["M9", 543.020, 232.880], ["M9", 551.420, 220.880], ["M9", 551.420, 226.880], ["M9", 551.420, 232.880]]
sources.VSS = [["M9", 18.820, 60.880], ["M9", 18.820, 66.880], ["M9", 18.820, 72.880], ["M9", 27.220, 60.880], ["M9", 27.220, 66.880], ["M9", 27.220, 72.880], ["M9", 18.820, 140.880], ["M9", 18.820, 146.880], ["M9", 18.820, 152.880], ["M9", 27.220, 140.880], ["M9", 27.220, 146.880], ["M9", 27.220, 152.880], ["M9", 18.820, 220.880], ["M9", 18.820, 226.880], ["M9", 18.820, 232.880], ["M9", 27.220, 220.880], ["M9", 27.220, 226.880], ["M9", 27.220, 232.880], ["M9", 58.820, 20.880], ["M9", 58.820, 26.880], ["M9", 58.820, 32.880], ["M9", 67.220, 20.880], ["M9", 67.220, 26.880], ["M9", 67.220, 32.880], ["M9", 58.820, 100.880], ["M9", 58.820, 106.880], ["M9", 58.820, 112.880], ["M9", 67.220, 100.880], ["M9", 67.220, 106.880], ["M9", 67.220, 112.880], ["M9", 58.820, 180.880], ["M9", 58.820, 186.880], ["M9", 58.820, 192.880], ["M9", 67.220, 180.880], ["M9", 67.220, 186.880], ["M9", 67.220, 192.880], ["M9", 58.820, 260.880], ["M9", 58.820, 266.880], ["M9", 58.820, 272.880], ["M9", 67.220, 260.880], ["M9", 67.220, 266.880], ["M9", 67.220, 272.880], ["M9", 98.820, 60.880], ["M9", 98.820, 66.880], ["M9", 98.820, 72.880], ["M9", 107.220, 60.880], ["M9", 107.220, 66.880], ["M9", 107.220, 72.880], ["M9", 98.820, 140.880], ["M9", 98.820, 146.880], ["M9", 98.820, 152.880], ["M9", 107.220, 140.880], ["M9", 107.220, 146.880], ["M9", 107.220, 152.880], ["M9", 98.820, 220.880], ["M9", 98.820, 226.880], ["M9", 98.820, 232.880], ["M9", 107.220, 220.880], ["M9", 107.220, 226.880], ["M9", 107.220, 232.880], ["M9", 138.820, 20.880], ["M9", 138.820, 26.880], ["M9", 138.820, 32.880], ["M9", 147.220, 20.880], ["M9", 147.220, 26.880], ["M9", 147.220, 32.880], ["M9", 138.820, 100.880], ["M9", 138.820, 106.880], ["M9", 138.820, 112.880], ["M9", 147.220, 100.880], ["M9", 147.220, 106.880], ["M9", 147.220, 112.880], ["M9", 138.820, 180.880], ["M9", 138.820, 186.880], ["M9", 138.820, 192.880], ["M9", 147.220, 180.880], ["M9", 147.220, 186.880], ["M9", 147.220, 192.880], ["M9", 138.820, 260.880], ["M9", 138.820, 266.880], ["M9", 138.820, 272.880], ["M9", 147.220, 260.880], ["M9", 147.220, 266.880], ["M9", 147.220, 272.880], ["M9", 178.820, 60.880], ["M9", 178.820, 66.880], ["M9", 178.820, 72.880], ["M9", 187.220, 60.880], ["M9", 187.220, 66.880], ["M9", 187.220, 72.880], ["M9", 178.820, 140.880], ["M9", 178.820, 146.880], ["M9", 178.820, 152.880], ["M9", 187.220, 140.880], ["M9", 187.220, 146.880], ["M9", 187.220, 152.880], ["M9", 178.820, 220.880], ["M9", 178.820, 226.880], ["M9", 178.820, 232.880], ["M9", 187.220, 220.880], ["M9", 187.220, 226.880], ["M9", 187.220, 232.880], ["M9", 218.820, 20.880], ["M9", 218.820, 26.880], ["M9", 218.820, 32.880], ["M9", 227.220, 20.880], ["M9", 227.220, 26.880], ["M9", 227.220, 32.880], ["M9", 218.820, 100.880], ["M9", 218.820, 106.880], ["M9", 218.820, 112.880], ["M9", 227.220, 100.880], ["M9", 227.220, 106.880], ["M9", 227.220, 112.880], ["M9", 218.820, 180.880], ["M9", 218.820, 186.880], ["M9", 218.820, 192.880], ["M9", 227.220, 180.880], ["M9", 227.220, 186.880], ["M9", 227.220, 192.880], ["M9", 218.820, 260.880], ["M9", 218.820, 266.880], ["M9", 218.820, 272.880], ["M9", 227.220, 260.880], ["M9", 227.220, 266.880], ["M9", 227.220, 272.880], ["M9", 258.820, 60.880], ["M9", 258.820, 66.880], ["M9", 258.820, 72.880], ["M9", 267.220, 60.880], ["M9", 267.220, 66.880], ["M9", 267.220, 72.880], ["M9", 258.820, 140.880], ["M9", 258.820, 146.880], ["M9", 258.820, 152.880], ["M9", 267.220, 140.880], ["M9", 267.220, 146.880], ["M9", 267.220, 152.880], ["M9", 258.820, 220.880], ["M9", 258.820, 226.880], ["M9", 258.820, 232.880], ["M9", 267.220, 220.880], ["M9", 267.220, 226.880], ["M9", 267.220, 232.880], ["M9", 298.820, 20.880], ["M9", 298.820, 26.880], ["M9", 298.820, 32.880], ["M9", 307.220, 20.880], ["M9", 307.220, 26.880], ["M9", 307.220, 32.880], ["M9", 298.820, 100.880], ["M9", 298.820, 106.880], ["M9", 298.820, 112.880], ["M9", 307.220, 100.880], ["M9", 307.220, 106.880], ["M9", 307.220, 112.880], ["M9", 298.820, 180.880], ["M9", 298.820, 186.880], ["M9", 298.820, 192.880], ["M9", 307.220, 180.880], ["M9", 307.220, 186.880], ["M9", 307.220, 192.880], ["M9", 298.820, 260.880], ["M9", 298.820, 266.880], ["M9", 298.820, 272.880], ["M9", 307.220, 260.880], ["M9", 307.220, 266.880], ["M9", 307.220, 272.880], ["M9", 338.820, 60.880], ["M9", 338.820, 66.880], ["M9", 338.820, 72.880], ["M9", 347.220, 60.880], ["M9", 347.220, 66.880], ["M9", 347.220, 72.880], ["M9", 338.820, 140.880], ["M9", 338.820, 146.880], ["M9", 338.820, 152.880], ["M9", 347.220, 140.880], ["M9", 347.220, 146.880], ["M9", 347.220, 152.880], ["M9", 338.820, 220.880], ["M9", 338.820, 226.880], ["M9", 338.820, 232.880], ["M9", 347.220, 220.880], ["M9", 347.220, 226.880], ["M9", 347.220, 232.880], ["M9", 378.820, 20.880], ["M9", 378.820, 26.880], ["M9", 378.820, 32.880], ["M9", 387.220, 20.880], ["M9", 387.220, 26.880], ["M9", 387.220, 32.880], ["M9", 378.820, 100.880], ["M9", 378.820, 106.880], ["M9", 378.820, 112.880], ["M9", 387.220, 100.880], ["M9", 387.220, 106.880], ["M9", 387.220, 112.880], ["M9", 378.820, 180.880], ["M9", 378.820, 186.880], ["M9", 378.820, 192.880], ["M9", 387.220, 180.880], ["M9", 387.220, 186.880], ["M9", 387.220, 192.880], ["M9", 378.820, 260.880], ["M9", 378.820, 266.880], ["M9", 378.820, 272.880], ["M9", 387.220, 260.880], ["M9", 387.220, 266.880], ["M9", 387.220, 272.880], ["M9", 418.820, 60.880], ["M9", 418.820, 66.880], ["M9", 418.820, 72.880], ["M9", 427.220, 60.880], ["M9", 427.220, 66.880], ["M9", 427.220, 72.880], ["M9", 418.820, 140.880], ["M9", 418.820, 146.880], ["M9", 418.820, 152.880], ["M9", 427.220, 140.880], ["M9", 427.220, 146.880], ["M9", 427.220, 152.880], ["M9", 418.820, 220.880], ["M9", 418.820, 226.880], ["M9", 418.820, 232.880], ["M9", 427.220, 220.880], ["M9", 427.220, 226.880], ["M9", 427.220, 232.880], ["M9", 458.820, 20.880], ["M9", 458.820, 26.880], ["M9", 458.820, 32.880], ["M9", 467.220, 20.880], ["M9", 467.220, 26.880], ["M9", 467.220, 32.880], ["M9", 458.820, 100.880], ["M9", 458.820, 106.880], ["M9", 458.820, 112.880], ["M9", 467.220, 100.880], ["M9", 467.220, 106.880], ["M9", 467.220, 112.880], ["M9", 458.820, 180.880], ["M9", 458.820, 186.880], ["M9", 458.820, 192.880], ["M9", 467.220, 180.880], ["M9", 467.220, 186.880], ["M9", 467.220, 192.880], ["M9", 458.820, 260.880], ["M9", 458.820, 266.880], ["M9", 458.820, 272.880], ["M9", 467.220, 260.880], ["M9", 467.220, 266.880], ["M9", 467.220, 272.880], ["M9", 498.820, 60.880], ["M9", 498.820, 66.880], ["M9", 498.820, 72.880], ["M9", 507.220, 60.880], ["M9", 507.220, 66.880], ["M9", 507.220, 72.880], ["M9", 498.820, 140.880], ["M9", 498.820, 146.880], ["M9", 498.820, 152.880], ["M9", 507.220, 140.880], ["M9", 507.220, 146.880], ["M9", 507.220, 152.880], ["M9", 498.820, 220.880], ["M9", 498.820, 226.880], ["M9", 498.820, 232.880], ["M9", 507.220, 220.880], ["M9", 507.220, 226.880], ["M9", 507.220, 232.880], ["M9", 538.820, 20.880], ["M9", 538.820, 26.880], ["M9", 538.820, 32.880], ["M9", 547.220, 20.880], ["M9", 547.220, 26.880], ["M9", 547.220, 32.880], ["M9", 538.820, 100.880], ["M9", 538.820, 106.880], ["M9", 538.820, 112.880], ["M9", 547.220, 100.880], ["M9", 547.220, 106.880], ["M9", 547.220, 112.880], ["M9", 538.820, 180.880], ["M9", 538.820, 186.880], ["M9", 538.820, 192.880], ["M9", 547.220, 180.880], ["M9", 547.220, 186.880], ["M9", 547.220, 192.880], ["M9", 538.820, 260.880], ["M9", 538.820, 266.880], ["M9", 538.820, 272.880], ["M9", 547.220, 260.880], ["M9", 547.220, 266.880], ["M9", 547.220, 272.880]]
