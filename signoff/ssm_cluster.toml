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
sources.VDD = [["M9", 30.924, 14.400], ["M9", 30.924, 20.400], ["M9", 30.924, 26.400], ["M9", 39.324, 14.400], ["M9", 39.324, 20.400], ["M9", 39.324, 26.400], ["M9", 30.924, 94.400], ["M9", 30.924, 100.400], ["M9", 30.924, 106.400], ["M9", 39.324, 94.400], ["M9", 39.324, 100.400], ["M9", 39.324, 106.400], ["M9", 30.924, 174.400], ["M9", 30.924, 180.400], ["M9", 30.924, 186.400], ["M9", 39.324, 174.400], ["M9", 39.324, 180.400], ["M9", 39.324, 186.400], ["M9", 30.924, 254.400], ["M9", 30.924, 260.400], ["M9", 30.924, 266.400], ["M9", 39.324, 254.400], ["M9", 39.324, 260.400], ["M9", 39.324, 266.400], ["M9", 70.924, 54.400], ["M9", 70.924, 60.400], ["M9", 70.924, 66.400], ["M9", 79.324, 54.400], ["M9", 79.324, 60.400], ["M9", 79.324, 66.400], ["M9", 70.924, 134.400], ["M9", 70.924, 140.400], ["M9", 70.924, 146.400], ["M9", 79.324, 134.400], ["M9", 79.324, 140.400], ["M9", 79.324, 146.400], ["M9", 70.924, 214.400], ["M9", 70.924, 220.400], ["M9", 70.924, 226.400], ["M9", 79.324, 214.400], ["M9", 79.324, 220.400], ["M9", 79.324, 226.400], ["M9", 110.924, 14.400], ["M9", 110.924, 20.400], ["M9", 110.924, 26.400], ["M9", 119.324, 14.400], ["M9", 119.324, 20.400], ["M9", 119.324, 26.400], ["M9", 110.924, 94.400], ["M9", 110.924, 100.400], ["M9", 110.924, 106.400], ["M9", 119.324, 94.400], ["M9", 119.324, 100.400], ["M9", 119.324, 106.400], ["M9", 110.924, 174.400], ["M9", 110.924, 180.400], ["M9", 110.924, 186.400], ["M9", 119.324, 174.400], ["M9", 119.324, 180.400], ["M9", 119.324, 186.400], ["M9", 110.924, 254.400], ["M9", 110.924, 260.400], ["M9", 110.924, 266.400], ["M9", 119.324, 254.400], ["M9", 119.324, 260.400], ["M9", 119.324, 266.400], ["M9", 150.924, 54.400], ["M9", 150.924, 60.400], ["M9", 150.924, 66.400], ["M9", 159.324, 54.400], ["M9", 159.324, 60.400], ["M9", 159.324, 66.400], ["M9", 150.924, 134.400], ["M9", 150.924, 140.400], ["M9", 150.924, 146.400], ["M9", 159.324, 134.400], ["M9", 159.324, 140.400], ["M9", 159.324, 146.400], ["M9", 150.924, 214.400], ["M9", 150.924, 220.400], ["M9", 150.924, 226.400], ["M9", 159.324, 214.400], ["M9", 159.324, 220.400], ["M9", 159.324, 226.400], ["M9", 190.924, 14.400], ["M9", 190.924, 20.400], ["M9", 190.924, 26.400], ["M9", 199.324, 14.400], ["M9", 199.324, 20.400], ["M9", 199.324, 26.400], ["M9", 190.924, 94.400], ["M9", 190.924, 100.400], ["M9", 190.924, 106.400], ["M9", 199.324, 94.400], ["M9", 199.324, 100.400], ["M9", 199.324, 106.400], ["M9", 190.924, 174.400], ["M9", 190.924, 180.400], ["M9", 190.924, 186.400], ["M9", 199.324, 174.400], ["M9", 199.324, 180.400], ["M9", 199.324, 186.400], ["M9", 190.924, 254.400], ["M9", 190.924, 260.400], ["M9", 190.924, 266.400], ["M9", 199.324, 254.400], ["M9", 199.324, 260.400], ["M9", 199.324, 266.400], ["M9", 230.924, 54.400], ["M9", 230.924, 60.400], ["M9", 230.924, 66.400], ["M9", 239.324, 54.400], ["M9", 239.324, 60.400], ["M9", 239.324, 66.400], ["M9", 230.924, 134.400], ["M9", 230.924, 140.400], ["M9", 230.924, 146.400], ["M9", 239.324, 134.400], ["M9", 239.324, 140.400], ["M9", 239.324, 146.400], ["M9", 230.924, 214.400], ["M9", 230.924, 220.400], ["M9", 230.924, 226.400], ["M9", 239.324, 214.400], ["M9", 239.324, 220.400], ["M9", 239.324, 226.400], ["M9", 270.924, 14.400], ["M9", 270.924, 20.400], ["M9", 270.924, 26.400], ["M9", 279.324, 14.400], ["M9", 279.324, 20.400], ["M9", 279.324, 26.400], ["M9", 270.924, 94.400], ["M9", 270.924, 100.400], ["M9", 270.924, 106.400], ["M9", 279.324, 94.400], ["M9", 279.324, 100.400], ["M9", 279.324, 106.400], ["M9", 270.924, 174.400], ["M9", 270.924, 180.400], ["M9", 270.924, 186.400], ["M9", 279.324, 174.400], ["M9", 279.324, 180.400], ["M9", 279.324, 186.400], ["M9", 270.924, 254.400], ["M9", 270.924, 260.400], ["M9", 270.924, 266.400], ["M9", 279.324, 254.400], ["M9", 279.324, 260.400], ["M9", 279.324, 266.400], ["M9", 310.924, 54.400], ["M9", 310.924, 60.400], ["M9", 310.924, 66.400], ["M9", 319.324, 54.400], ["M9", 319.324, 60.400], ["M9", 319.324, 66.400], ["M9", 310.924, 134.400], ["M9", 310.924, 140.400], ["M9", 310.924, 146.400], ["M9", 319.324, 134.400], ["M9", 319.324, 140.400], ["M9", 319.324, 146.400], ["M9", 310.924, 214.400], ["M9", 310.924, 220.400], ["M9", 310.924, 226.400], ["M9", 319.324, 214.400], ["M9", 319.324, 220.400], ["M9", 319.324, 226.400], ["M9", 350.924, 14.400], ["M9", 350.924, 20.400], ["M9", 350.924, 26.400], ["M9", 359.324, 14.400], ["M9", 359.324, 20.400], ["M9", 359.324, 26.400], ["M9", 350.924, 94.400], ["M9", 350.924, 100.400], ["M9", 350.924, 106.400], ["M9", 359.324, 94.400], ["M9", 359.324, 100.400], ["M9", 359.324, 106.400], ["M9", 350.924, 174.400], ["M9", 350.924, 180.400], ["M9", 350.924, 186.400], ["M9", 359.324, 174.400], ["M9", 359.324, 180.400], ["M9", 359.324, 186.400], ["M9", 350.924, 254.400], ["M9", 350.924, 260.400], ["M9", 350.924, 266.400], ["M9", 359.324, 254.400], ["M9", 359.324, 260.400], ["M9", 359.324, 266.400], ["M9", 390.924, 54.400], ["M9", 390.924, 60.400], ["M9", 390.924, 66.400], ["M9", 399.324, 54.400], ["M9", 399.324, 60.400], ["M9", 399.324, 66.400], ["M9", 390.924, 134.400], ["M9", 390.924, 140.400], ["M9", 390.924, 146.400], ["M9", 399.324, 134.400], ["M9", 399.324, 140.400], ["M9", 399.324, 146.400], ["M9", 390.924, 214.400], ["M9", 390.924, 220.400], ["M9", 390.924, 226.400], ["M9", 399.324, 214.400], ["M9", 399.324, 220.400], ["M9", 399.324, 226.400], ["M9", 430.924, 14.400], ["M9", 430.924, 20.400], ["M9", 430.924, 26.400], ["M9", 439.324, 14.400], ["M9", 439.324, 20.400], ["M9", 439.324, 26.400], ["M9", 430.924, 94.400], ["M9", 430.924, 100.400], ["M9", 430.924, 106.400], ["M9", 439.324, 94.400], ["M9", 439.324, 100.400], ["M9", 439.324, 106.400], ["M9", 430.924, 174.400], ["M9", 430.924, 180.400], ["M9", 430.924, 186.400], ["M9", 439.324, 174.400], ["M9", 439.324, 180.400], ["M9", 439.324, 186.400], ["M9", 430.924, 254.400], ["M9", 430.924, 260.400], ["M9", 430.924, 266.400], ["M9", 439.324, 254.400], ["M9", 439.324, 260.400], ["M9", 439.324, 266.400], ["M9", 470.924, 54.400], ["M9", 470.924, 60.400], ["M9", 470.924, 66.400], ["M9", 479.324, 54.400], ["M9", 479.324, 60.400], ["M9", 479.324, 66.400], ["M9", 470.924, 134.400], ["M9", 470.924, 140.400], ["M9", 470.924, 146.400], ["M9", 479.324, 134.400], ["M9", 479.324, 140.400], ["M9", 479.324, 146.400], ["M9", 470.924, 214.400], ["M9", 470.924, 220.400], ["M9", 470.924, 226.400], ["M9", 479.324, 214.400], ["M9", 479.324, 220.400], ["M9", 479.324, 226.400], ["M9", 510.924, 14.400], ["M9", 510.924, 20.400], ["M9", 510.924, 26.400], ["M9", 519.324, 14.400], ["M9", 519.324, 20.400], ["M9", 519.324, 26.400], ["M9", 510.924, 94.400], ["M9", 510.924, 100.400], ["M9", 510.924, 106.400], ["M9", 519.324, 94.400], ["M9", 519.324, 100.400], ["M9", 519.324, 106.400], ["M9", 510.924, 174.400], ["M9", 510.924, 180.400], ["M9", 510.924, 186.400], ["M9", 519.324, 174.400], ["M9", 519.324, 180.400], ["M9", 519.324, 186.400], ["M9", 510.924, 254.400], ["M9", 510.924, 260.400], ["M9", 510.924, 266.400], ["M9", 519.324, 254.400], ["M9", 519.324, 260.400], ["M9", 519.324, 266.400]]
sources.VSS = [["M9", 26.724, 54.400], ["M9", 26.724, 60.400], ["M9", 26.724, 66.400], ["M9", 35.124, 54.400], ["M9", 35.124, 60.400], ["M9", 35.124, 66.400], ["M9", 26.724, 134.400], ["M9", 26.724, 140.400], ["M9", 26.724, 146.400], ["M9", 35.124, 134.400], ["M9", 35.124, 140.400], ["M9", 35.124, 146.400], ["M9", 26.724, 214.400], ["M9", 26.724, 220.400], ["M9", 26.724, 226.400], ["M9", 35.124, 214.400], ["M9", 35.124, 220.400], ["M9", 35.124, 226.400], ["M9", 66.724, 14.400], ["M9", 66.724, 20.400], ["M9", 66.724, 26.400], ["M9", 75.124, 14.400], ["M9", 75.124, 20.400], ["M9", 75.124, 26.400], ["M9", 66.724, 94.400], ["M9", 66.724, 100.400], ["M9", 66.724, 106.400], ["M9", 75.124, 94.400], ["M9", 75.124, 100.400], ["M9", 75.124, 106.400], ["M9", 66.724, 174.400], ["M9", 66.724, 180.400], ["M9", 66.724, 186.400], ["M9", 75.124, 174.400], ["M9", 75.124, 180.400], ["M9", 75.124, 186.400], ["M9", 66.724, 254.400], ["M9", 66.724, 260.400], ["M9", 66.724, 266.400], ["M9", 75.124, 254.400], ["M9", 75.124, 260.400], ["M9", 75.124, 266.400], ["M9", 106.724, 54.400], ["M9", 106.724, 60.400], ["M9", 106.724, 66.400], ["M9", 115.124, 54.400], ["M9", 115.124, 60.400], ["M9", 115.124, 66.400], ["M9", 106.724, 134.400], ["M9", 106.724, 140.400], ["M9", 106.724, 146.400], ["M9", 115.124, 134.400], ["M9", 115.124, 140.400], ["M9", 115.124, 146.400], ["M9", 106.724, 214.400], ["M9", 106.724, 220.400], ["M9", 106.724, 226.400], ["M9", 115.124, 214.400], ["M9", 115.124, 220.400], ["M9", 115.124, 226.400], ["M9", 146.724, 14.400], ["M9", 146.724, 20.400], ["M9", 146.724, 26.400], ["M9", 155.124, 14.400], ["M9", 155.124, 20.400], ["M9", 155.124, 26.400], ["M9", 146.724, 94.400], ["M9", 146.724, 100.400], ["M9", 146.724, 106.400], ["M9", 155.124, 94.400], ["M9", 155.124, 100.400], ["M9", 155.124, 106.400], ["M9", 146.724, 174.400], ["M9", 146.724, 180.400], ["M9", 146.724, 186.400], ["M9", 155.124, 174.400], ["M9", 155.124, 180.400], ["M9", 155.124, 186.400], ["M9", 146.724, 254.400], ["M9", 146.724, 260.400], ["M9", 146.724, 266.400], ["M9", 155.124, 254.400], ["M9", 155.124, 260.400], ["M9", 155.124, 266.400], ["M9", 186.724, 54.400], ["M9", 186.724, 60.400], ["M9", 186.724, 66.400], ["M9", 195.124, 54.400], ["M9", 195.124, 60.400], ["M9", 195.124, 66.400], ["M9", 186.724, 134.400], ["M9", 186.724, 140.400], ["M9", 186.724, 146.400], ["M9", 195.124, 134.400], ["M9", 195.124, 140.400], ["M9", 195.124, 146.400], ["M9", 186.724, 214.400], ["M9", 186.724, 220.400], ["M9", 186.724, 226.400], ["M9", 195.124, 214.400], ["M9", 195.124, 220.400], ["M9", 195.124, 226.400], ["M9", 226.724, 14.400], ["M9", 226.724, 20.400], ["M9", 226.724, 26.400], ["M9", 235.124, 14.400], ["M9", 235.124, 20.400], ["M9", 235.124, 26.400], ["M9", 226.724, 94.400], ["M9", 226.724, 100.400], ["M9", 226.724, 106.400], ["M9", 235.124, 94.400], ["M9", 235.124, 100.400], ["M9", 235.124, 106.400], ["M9", 226.724, 174.400], ["M9", 226.724, 180.400], ["M9", 226.724, 186.400], ["M9", 235.124, 174.400], ["M9", 235.124, 180.400], ["M9", 235.124, 186.400], ["M9", 226.724, 254.400], ["M9", 226.724, 260.400], ["M9", 226.724, 266.400], ["M9", 235.124, 254.400], ["M9", 235.124, 260.400], ["M9", 235.124, 266.400], ["M9", 266.724, 54.400], ["M9", 266.724, 60.400], ["M9", 266.724, 66.400], ["M9", 275.124, 54.400], ["M9", 275.124, 60.400], ["M9", 275.124, 66.400], ["M9", 266.724, 134.400], ["M9", 266.724, 140.400], ["M9", 266.724, 146.400], ["M9", 275.124, 134.400], ["M9", 275.124, 140.400], ["M9", 275.124, 146.400], ["M9", 266.724, 214.400], ["M9", 266.724, 220.400], ["M9", 266.724, 226.400], ["M9", 275.124, 214.400], ["M9", 275.124, 220.400], ["M9", 275.124, 226.400], ["M9", 306.724, 14.400], ["M9", 306.724, 20.400], ["M9", 306.724, 26.400], ["M9", 315.124, 14.400], ["M9", 315.124, 20.400], ["M9", 315.124, 26.400], ["M9", 306.724, 94.400], ["M9", 306.724, 100.400], ["M9", 306.724, 106.400], ["M9", 315.124, 94.400], ["M9", 315.124, 100.400], ["M9", 315.124, 106.400], ["M9", 306.724, 174.400], ["M9", 306.724, 180.400], ["M9", 306.724, 186.400], ["M9", 315.124, 174.400], ["M9", 315.124, 180.400], ["M9", 315.124, 186.400], ["M9", 306.724, 254.400], ["M9", 306.724, 260.400], ["M9", 306.724, 266.400], ["M9", 315.124, 254.400], ["M9", 315.124, 260.400], ["M9", 315.124, 266.400], ["M9", 346.724, 54.400], ["M9", 346.724, 60.400], ["M9", 346.724, 66.400], ["M9", 355.124, 54.400], ["M9", 355.124, 60.400], ["M9", 355.124, 66.400], ["M9", 346.724, 134.400], ["M9", 346.724, 140.400], ["M9", 346.724, 146.400], ["M9", 355.124, 134.400], ["M9", 355.124, 140.400], ["M9", 355.124, 146.400], ["M9", 346.724, 214.400], ["M9", 346.724, 220.400], ["M9", 346.724, 226.400], ["M9", 355.124, 214.400], ["M9", 355.124, 220.400], ["M9", 355.124, 226.400], ["M9", 386.724, 14.400], ["M9", 386.724, 20.400], ["M9", 386.724, 26.400], ["M9", 395.124, 14.400], ["M9", 395.124, 20.400], ["M9", 395.124, 26.400], ["M9", 386.724, 94.400], ["M9", 386.724, 100.400], ["M9", 386.724, 106.400], ["M9", 395.124, 94.400], ["M9", 395.124, 100.400], ["M9", 395.124, 106.400], ["M9", 386.724, 174.400], ["M9", 386.724, 180.400], ["M9", 386.724, 186.400], ["M9", 395.124, 174.400], ["M9", 395.124, 180.400], ["M9", 395.124, 186.400], ["M9", 386.724, 254.400], ["M9", 386.724, 260.400], ["M9", 386.724, 266.400], ["M9", 395.124, 254.400], ["M9", 395.124, 260.400], ["M9", 395.124, 266.400], ["M9", 426.724, 54.400], ["M9", 426.724, 60.400], ["M9", 426.724, 66.400], ["M9", 435.124, 54.400], ["M9", 435.124, 60.400], ["M9", 435.124, 66.400], ["M9", 426.724, 134.400], ["M9", 426.724, 140.400], ["M9", 426.724, 146.400], ["M9", 435.124, 134.400], ["M9", 435.124, 140.400], ["M9", 435.124, 146.400], ["M9", 426.724, 214.400], ["M9", 426.724, 220.400], ["M9", 426.724, 226.400], ["M9", 435.124, 214.400], ["M9", 435.124, 220.400], ["M9", 435.124, 226.400], ["M9", 466.724, 14.400], ["M9", 466.724, 20.400], ["M9", 466.724, 26.400], ["M9", 475.124, 14.400], ["M9", 475.124, 20.400], ["M9", 475.124, 26.400], ["M9", 466.724, 94.400], ["M9", 466.724, 100.400], ["M9", 466.724, 106.400], ["M9", 475.124, 94.400], ["M9", 475.124, 100.400], ["M9", 475.124, 106.400], ["M9", 466.724, 174.400], ["M9", 466.724, 180.400], ["M9", 466.724, 186.400], ["M9", 475.124, 174.400], ["M9", 475.124, 180.400], ["M9", 475.124, 186.400], ["M9", 466.724, 254.400], ["M9", 466.724, 260.400], ["M9", 466.724, 266.400], ["M9", 475.124, 254.400], ["M9", 475.124, 260.400], ["M9", 475.124, 266.400], ["M9", 506.724, 54.400], ["M9", 506.724, 60.400], ["M9", 506.724, 66.400], ["M9", 515.124, 54.400], ["M9", 515.124, 60.400], ["M9", 515.124, 66.400], ["M9", 506.724, 134.400], ["M9", 506.724, 140.400], ["M9", 506.724, 146.400], ["M9", 515.124, 134.400], ["M9", 515.124, 140.400], ["M9", 515.124, 146.400], ["M9", 506.724, 214.400], ["M9", 506.724, 220.400], ["M9", 506.724, 226.400], ["M9", 515.124, 214.400], ["M9", 515.124, 220.400], ["M9", 515.124, 226.400]]
