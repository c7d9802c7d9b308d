create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# state in
set_input_delay {*}$core -max 370 [get_ports {state_in_valid state_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {state_in_valid state_in_data*}]
set_output_delay {*}$core -max 345 [get_ports state_in_grant]
set_output_delay {*}$core -min 0 [get_ports state_in_grant]

# operands
set_input_delay {*}$core -max 395 [get_ports {op_valid op_kind* op_data*}]
set_input_delay {*}$core -min 0 [get_ports {op_valid op_kind* op_data*}]
set_output_delay {*}$core -max 345 [get_ports {op_pair_room op_queue_room}]
set_output_delay {*}$core -min 0 [get_ports {op_pair_room op_queue_room}]

# state out
set_output_delay {*}$core -max 345 [get_ports {state_out_valid state_out_data*}]
set_output_delay {*}$core -min 0 [get_ports {state_out_valid state_out_data*}]
set_input_delay {*}$core -max 370 [get_ports state_out_ready]
set_input_delay {*}$core -min 0 [get_ports state_out_ready]

# token outputs
set_output_delay {*}$core -max 255 [get_ports {out_valid out_data*}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data*}]
set_input_delay {*}$core -max 280 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# reset, configuration and status
set_input_delay {*}$core -max 330 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 355 [get_ports cfg_clock_gate_enable]
set_input_delay {*}$core -min 0 [get_ports cfg_clock_gate_enable]
set_output_delay {*}$core -max 305 [get_ports sts_*]
set_output_delay {*}$core -min 0 [get_ports sts_*]

# The flow times the scan paths at the core clock, so scan_en and test_mode stay free here and the shift paths get
# hold repair. The sign-off modes hold both by case analysis and time shift at 10 ns, so the scan ports carry no
# external delay here, which keeps the 833 ps budget for the wires that reach every flop.
set_input_delay {*}$core -max 0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max 0 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
