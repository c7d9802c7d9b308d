create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# scan shift: both clock muxes pass scan_clk, and the scan enable is high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# every port at a fifth of the scan period, the resets too, since test mode takes them straight to the logic
set idle {clk axi_clk scan_clk test_mode scan_en}
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $idle} continue; set port }]
set_input_delay {*}$shift -max 2000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 2000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
