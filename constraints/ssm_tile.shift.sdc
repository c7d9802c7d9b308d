# the top drives the tile's clock port from scan_clk in shift
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# scan shift holds the scan enable and the test mode high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# every port at a fifth of the scan period
set inputs [get_ports {rst_n scan_in* state_in_valid state_in_data* state_out_ready op_valid op_kind* op_data* out_ready cfg_clock_gate_enable}]
set_input_delay {*}$shift -max 2000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 2000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
