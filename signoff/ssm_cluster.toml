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

# test mode takes the reset ports past their synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode the reset ports drive the synchronized resets directly, and the tester holds them steady while it shifts"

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
sources.VDD = [["M9", 31.748, 25.160], ["M9", 31.748, 31.160], ["M9", 31.748, 37.160], ["M9", 31.748, 105.160], ["M9", 31.748, 111.160], ["M9", 31.748, 117.160], ["M9", 31.748, 185.160], ["M9", 31.748, 191.160], ["M9", 31.748, 197.160], ["M9", 31.748, 265.160], ["M9", 31.748, 271.160], ["M9", 31.748, 277.160], ["M9", 31.748, 345.160], ["M9", 31.748, 351.160], ["M9", 31.748, 357.160], ["M9", 71.748, 65.160], ["M9", 71.748, 71.160], ["M9", 71.748, 77.160], ["M9", 71.748, 145.160], ["M9", 71.748, 151.160], ["M9", 71.748, 157.160], ["M9", 71.748, 225.160], ["M9", 71.748, 231.160], ["M9", 71.748, 237.160], ["M9", 71.748, 305.160], ["M9", 71.748, 311.160], ["M9", 71.748, 317.160], ["M9", 111.748, 25.160], ["M9", 111.748, 31.160], ["M9", 111.748, 37.160], ["M9", 111.748, 105.160], ["M9", 111.748, 111.160], ["M9", 111.748, 117.160], ["M9", 111.748, 185.160], ["M9", 111.748, 191.160], ["M9", 111.748, 197.160], ["M9", 111.748, 265.160], ["M9", 111.748, 271.160], ["M9", 111.748, 277.160], ["M9", 111.748, 345.160], ["M9", 111.748, 351.160], ["M9", 111.748, 357.160], ["M9", 151.748, 65.160], ["M9", 151.748, 71.160], ["M9", 151.748, 77.160], ["M9", 151.748, 145.160], ["M9", 151.748, 151.160], ["M9", 151.748, 157.160], ["M9", 151.748, 225.160], ["M9", 151.748, 231.160], ["M9", 151.748, 237.160], ["M9", 151.748, 305.160], ["M9", 151.748, 311.160], ["M9", 151.748, 317.160], ["M9", 191.748, 25.160], ["M9", 191.748, 31.160], ["M9", 191.748, 37.160], ["M9", 191.748, 105.160], ["M9", 191.748, 111.160], ["M9", 191.748, 117.160], ["M9", 191.748, 185.160], ["M9", 191.748, 191.160], ["M9", 191.748, 197.160], ["M9", 191.748, 265.160], ["M9", 191.748, 271.160], ["M9", 191.748, 277.160], ["M9", 191.748, 345.160], ["M9", 191.748, 351.160], ["M9", 191.748, 357.160], ["M9", 231.748, 65.160], ["M9", 231.748, 71.160], ["M9", 231.748, 77.160], ["M9", 231.748, 145.160], ["M9", 231.748, 151.160], ["M9", 231.748, 157.160], ["M9", 231.748, 225.160], ["M9", 231.748, 231.160], ["M9", 231.748, 237.160], ["M9", 231.748, 305.160], ["M9", 231.748, 311.160], ["M9", 231.748, 317.160], ["M9", 271.748, 25.160], ["M9", 271.748, 31.160], ["M9", 271.748, 37.160], ["M9", 271.748, 105.160], ["M9", 271.748, 111.160], ["M9", 271.748, 117.160], ["M9", 271.748, 185.160], ["M9", 271.748, 191.160], ["M9", 271.748, 197.160], ["M9", 271.748, 265.160], ["M9", 271.748, 271.160], ["M9", 271.748, 277.160], ["M9", 271.748, 345.160], ["M9", 271.748, 351.160], ["M9", 271.748, 357.160], ["M9", 311.748, 65.160], ["M9", 311.748, 71.160], ["M9", 311.748, 77.160], ["M9", 311.748, 145.160], ["M9", 311.748, 151.160], ["M9", 311.748, 157.160], ["M9", 311.748, 225.160], ["M9", 311.748, 231.160], ["M9", 311.748, 237.160], ["M9", 311.748, 305.160], ["M9", 311.748, 311.160], ["M9", 311.748, 317.160], ["M9", 351.748, 25.160], ["M9", 351.748, 31.160], ["M9", 351.748, 37.160], ["M9", 351.748, 105.160], ["M9", 351.748, 111.160], ["M9", 351.748, 117.160], ["M9", 351.748, 185.160], ["M9", 351.748, 191.160], ["M9", 351.748, 197.160], ["M9", 351.748, 265.160], ["M9", 351.748, 271.160], ["M9", 351.748, 277.160], ["M9", 351.748, 345.160], ["M9", 351.748, 351.160], ["M9", 351.748, 357.160], ["M9", 391.748, 65.160], ["M9", 391.748, 71.160], ["M9", 391.748, 77.160], ["M9", 391.748, 145.160], ["M9", 391.748, 151.160], ["M9", 391.748, 157.160], ["M9", 391.748, 225.160], ["M9", 391.748, 231.160], ["M9", 391.748, 237.160], ["M9", 391.748, 305.160], ["M9", 391.748, 311.160], ["M9", 391.748, 317.160], ["M9", 431.748, 25.160], ["M9", 431.748, 31.160], ["M9", 431.748, 37.160], ["M9", 431.748, 105.160], ["M9", 431.748, 111.160], ["M9", 431.748, 117.160], ["M9", 431.748, 185.160], ["M9", 431.748, 191.160], ["M9", 431.748, 197.160], ["M9", 431.748, 265.160], ["M9", 431.748, 271.160], ["M9", 431.748, 277.160], ["M9", 431.748, 345.160], ["M9", 431.748, 351.160], ["M9", 431.748, 357.160], ["M9", 471.748, 65.160], ["M9", 471.748, 71.160], ["M9", 471.748, 77.160], ["M9", 471.748, 145.160], ["M9", 471.748, 151.160], ["M9", 471.748, 157.160], ["M9", 471.748, 225.160], ["M9", 471.748, 231.160], ["M9", 471.748, 237.160], ["M9", 471.748, 305.160], ["M9", 471.748, 311.160], ["M9", 471.748, 317.160], ["M9", 511.748, 25.160], ["M9", 511.748, 31.160], ["M9", 511.748, 37.160], ["M9", 511.748, 105.160], ["M9", 511.748, 111.160], ["M9", 511.748, 117.160], ["M9", 511.748, 185.160], ["M9", 511.748, 191.160], ["M9", 511.748, 197.160], ["M9", 511.748, 265.160], ["M9", 511.748, 271.160], ["M9", 511.748, 277.160], ["M9", 511.748, 345.160], ["M9", 511.748, 351.160], ["M9", 511.748, 357.160], ["M9", 551.748, 65.160], ["M9", 551.748, 71.160], ["M9", 551.748, 77.160], ["M9", 551.748, 145.160], ["M9", 551.748, 151.160], ["M9", 551.748, 157.160], ["M9", 551.748, 225.160], ["M9", 551.748, 231.160], ["M9", 551.748, 237.160], ["M9", 551.748, 305.160], ["M9", 551.748, 311.160], ["M9", 551.748, 317.160], ["M9", 591.748, 25.160], ["M9", 591.748, 31.160], ["M9", 591.748, 37.160], ["M9", 591.748, 105.160], ["M9", 591.748, 111.160], ["M9", 591.748, 117.160], ["M9", 591.748, 185.160], ["M9", 591.748, 191.160], ["M9", 591.748, 197.160], ["M9", 591.748, 265.160], ["M9", 591.748, 271.160], ["M9", 591.748, 277.160], ["M9", 591.748, 345.160], ["M9", 591.748, 351.160], ["M9", 591.748, 357.160], ["M9", 631.748, 65.160], ["M9", 631.748, 71.160], ["M9", 631.748, 77.160], ["M9", 631.748, 145.160], ["M9", 631.748, 151.160], ["M9", 631.748, 157.160], ["M9", 631.748, 225.160], ["M9", 631.748, 231.160], ["M9", 631.748, 237.160], ["M9", 631.748, 305.160], ["M9", 631.748, 311.160], ["M9", 631.748, 317.160], ["M9", 671.748, 25.160], ["M9", 671.748, 31.160], ["M9", 671.748, 37.160], ["M9", 671.748, 105.160], ["M9", 671.748, 111.160], ["M9", 671.748, 117.160], ["M9", 671.748, 185.160], ["M9", 671.748, 191.160], ["M9", 671.748, 197.160], ["M9", 671.748, 265.160], ["M9", 671.748, 271.160], ["M9", 671.748, 277.160], ["M9", 671.748, 345.160], ["M9", 671.748, 351.160], ["M9", 671.748, 357.160], ["M9", 711.748, 65.160], ["M9", 711.748, 71.160], ["M9", 711.748, 77.160], ["M9", 711.748, 145.160], ["M9", 711.748, 151.160], ["M9", 711.748, 157.160], ["M9", 711.748, 225.160], ["M9", 711.748, 231.160], ["M9", 711.748, 237.160], ["M9", 711.748, 305.160], ["M9", 711.748, 311.160], ["M9", 711.748, 317.160]]
sources.VSS = [["M9", 34.748, 65.160], ["M9", 34.748, 71.160], ["M9", 34.748, 77.160], ["M9", 34.748, 145.160], ["M9", 34.748, 151.160], ["M9", 34.748, 157.160], ["M9", 34.748, 225.160], ["M9", 34.748, 231.160], ["M9", 34.748, 237.160], ["M9", 34.748, 305.160], ["M9", 34.748, 311.160], ["M9", 34.748, 317.160], ["M9", 74.748, 25.160], ["M9", 74.748, 31.160], ["M9", 74.748, 37.160], ["M9", 74.748, 105.160], ["M9", 74.748, 111.160], ["M9", 74.748, 117.160], ["M9", 74.748, 185.160], ["M9", 74.748, 191.160], ["M9", 74.748, 197.160], ["M9", 74.748, 265.160], ["M9", 74.748, 271.160], ["M9", 74.748, 277.160], ["M9", 74.748, 345.160], ["M9", 74.748, 351.160], ["M9", 74.748, 357.160], ["M9", 114.748, 65.160], ["M9", 114.748, 71.160], ["M9", 114.748, 77.160], ["M9", 114.748, 145.160], ["M9", 114.748, 151.160], ["M9", 114.748, 157.160], ["M9", 114.748, 225.160], ["M9", 114.748, 231.160], ["M9", 114.748, 237.160], ["M9", 114.748, 305.160], ["M9", 114.748, 311.160], ["M9", 114.748, 317.160], ["M9", 154.748, 25.160], ["M9", 154.748, 31.160], ["M9", 154.748, 37.160], ["M9", 154.748, 105.160], ["M9", 154.748, 111.160], ["M9", 154.748, 117.160], ["M9", 154.748, 185.160], ["M9", 154.748, 191.160], ["M9", 154.748, 197.160], ["M9", 154.748, 265.160], ["M9", 154.748, 271.160], ["M9", 154.748, 277.160], ["M9", 154.748, 345.160], ["M9", 154.748, 351.160], ["M9", 154.748, 357.160], ["M9", 194.748, 65.160], ["M9", 194.748, 71.160], ["M9", 194.748, 77.160], ["M9", 194.748, 145.160], ["M9", 194.748, 151.160], ["M9", 194.748, 157.160], ["M9", 194.748, 225.160], ["M9", 194.748, 231.160], ["M9", 194.748, 237.160], ["M9", 194.748, 305.160], ["M9", 194.748, 311.160], ["M9", 194.748, 317.160], ["M9", 234.748, 25.160], ["M9", 234.748, 31.160], ["M9", 234.748, 37.160], ["M9", 234.748, 105.160], ["M9", 234.748, 111.160], ["M9", 234.748, 117.160], ["M9", 234.748, 185.160], ["M9", 234.748, 191.160], ["M9", 234.748, 197.160], ["M9", 234.748, 265.160], ["M9", 234.748, 271.160], ["M9", 234.748, 277.160], ["M9", 234.748, 345.160], ["M9", 234.748, 351.160], ["M9", 234.748, 357.160], ["M9", 274.748, 65.160], ["M9", 274.748, 71.160], ["M9", 274.748, 77.160], ["M9", 274.748, 145.160], ["M9", 274.748, 151.160], ["M9", 274.748, 157.160], ["M9", 274.748, 225.160], ["M9", 274.748, 231.160], ["M9", 274.748, 237.160], ["M9", 274.748, 305.160], ["M9", 274.748, 311.160], ["M9", 274.748, 317.160], ["M9", 314.748, 25.160], ["M9", 314.748, 31.160], ["M9", 314.748, 37.160], ["M9", 314.748, 105.160], ["M9", 314.748, 111.160], ["M9", 314.748, 117.160], ["M9", 314.748, 185.160], ["M9", 314.748, 191.160], ["M9", 314.748, 197.160], ["M9", 314.748, 265.160], ["M9", 314.748, 271.160], ["M9", 314.748, 277.160], ["M9", 314.748, 345.160], ["M9", 314.748, 351.160], ["M9", 314.748, 357.160], ["M9", 354.748, 65.160], ["M9", 354.748, 71.160], ["M9", 354.748, 77.160], ["M9", 354.748, 145.160], ["M9", 354.748, 151.160], ["M9", 354.748, 157.160], ["M9", 354.748, 225.160], ["M9", 354.748, 231.160], ["M9", 354.748, 237.160], ["M9", 354.748, 305.160], ["M9", 354.748, 311.160], ["M9", 354.748, 317.160], ["M9", 394.748, 25.160], ["M9", 394.748, 31.160], ["M9", 394.748, 37.160], ["M9", 394.748, 105.160], ["M9", 394.748, 111.160], ["M9", 394.748, 117.160], ["M9", 394.748, 185.160], ["M9", 394.748, 191.160], ["M9", 394.748, 197.160], ["M9", 394.748, 265.160], ["M9", 394.748, 271.160], ["M9", 394.748, 277.160], ["M9", 394.748, 345.160], ["M9", 394.748, 351.160], ["M9", 394.748, 357.160], ["M9", 434.748, 65.160], ["M9", 434.748, 71.160], ["M9", 434.748, 77.160], ["M9", 434.748, 145.160], ["M9", 434.748, 151.160], ["M9", 434.748, 157.160], ["M9", 434.748, 225.160], ["M9", 434.748, 231.160], ["M9", 434.748, 237.160], ["M9", 434.748, 305.160], ["M9", 434.748, 311.160], ["M9", 434.748, 317.160], ["M9", 474.748, 25.160], ["M9", 474.748, 31.160], ["M9", 474.748, 37.160], ["M9", 474.748, 105.160], ["M9", 474.748, 111.160], ["M9", 474.748, 117.160], ["M9", 474.748, 185.160], ["M9", 474.748, 191.160], ["M9", 474.748, 197.160], ["M9", 474.748, 265.160], ["M9", 474.748, 271.160], ["M9", 474.748, 277.160], ["M9", 474.748, 345.160], ["M9", 474.748, 351.160], ["M9", 474.748, 357.160], ["M9", 514.748, 65.160], ["M9", 514.748, 71.160], ["M9", 514.748, 77.160], ["M9", 514.748, 145.160], ["M9", 514.748, 151.160], ["M9", 514.748, 157.160], ["M9", 514.748, 225.160], ["M9", 514.748, 231.160], ["M9", 514.748, 237.160], ["M9", 514.748, 305.160], ["M9", 514.748, 311.160], ["M9", 514.748, 317.160], ["M9", 554.748, 25.160], ["M9", 554.748, 31.160], ["M9", 554.748, 37.160], ["M9", 554.748, 105.160], ["M9", 554.748, 111.160], ["M9", 554.748, 117.160], ["M9", 554.748, 185.160], ["M9", 554.748, 191.160], ["M9", 554.748, 197.160], ["M9", 554.748, 265.160], ["M9", 554.748, 271.160], ["M9", 554.748, 277.160], ["M9", 554.748, 345.160], ["M9", 554.748, 351.160], ["M9", 554.748, 357.160], ["M9", 594.748, 65.160], ["M9", 594.748, 71.160], ["M9", 594.748, 77.160], ["M9", 594.748, 145.160], ["M9", 594.748, 151.160], ["M9", 594.748, 157.160], ["M9", 594.748, 225.160], ["M9", 594.748, 231.160], ["M9", 594.748, 237.160], ["M9", 594.748, 305.160], ["M9", 594.748, 311.160], ["M9", 594.748, 317.160], ["M9", 634.748, 25.160], ["M9", 634.748, 31.160], ["M9", 634.748, 37.160], ["M9", 634.748, 105.160], ["M9", 634.748, 111.160], ["M9", 634.748, 117.160], ["M9", 634.748, 185.160], ["M9", 634.748, 191.160], ["M9", 634.748, 197.160], ["M9", 634.748, 265.160], ["M9", 634.748, 271.160], ["M9", 634.748, 277.160], ["M9", 634.748, 345.160], ["M9", 634.748, 351.160], ["M9", 634.748, 357.160], ["M9", 674.748, 65.160], ["M9", 674.748, 71.160], ["M9", 674.748, 77.160], ["M9", 674.748, 145.160], ["M9", 674.748, 151.160], ["M9", 674.748, 157.160], ["M9", 674.748, 225.160], ["M9", 674.748, 231.160], ["M9", 674.748, 237.160], ["M9", 674.748, 305.160], ["M9", 674.748, 311.160], ["M9", 674.748, 317.160], ["M9", 714.748, 25.160], ["M9", 714.748, 31.160], ["M9", 714.748, 37.160], ["M9", 714.748, 105.160], ["M9", 714.748, 111.160], ["M9", 714.748, 117.160], ["M9", 714.748, 185.160], ["M9", 714.748, 191.160], ["M9", 714.748, 197.160], ["M9", 714.748, 265.160], ["M9", 714.748, 271.160], ["M9", 714.748, 277.160], ["M9", 714.748, 345.160], ["M9", 714.748, 351.160], ["M9", 714.748, 357.160]]
