create_clock -name clk -period 833.3 [get_ports clk]

# axi_clk is clk divided by two and rises with every other clk edge. Its period is written as exactly twice clk's, 0.1 ps
# under the limit, so that the timer finds the common edges and times each path between the two over one clk period.
create_clock -name axi_clk -period 1666.6 [get_ports axi_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The chip keeps the clk and axi_clk pins within 20 ps of each other, so paths between the two carry that on top.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 45
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 30
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 45
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 30

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# functional mode: the clock muxes pass clk and axi_clk, and the scan enable is low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# state streams
set_input_delay {*}$core -max 375 [get_ports {state_in_valid* state_in_data* state_out_ready*}]
set_input_delay {*}$core -min 0 [get_ports {state_in_valid* state_in_data* state_out_ready*}]
set_output_delay {*}$core -max 375 [get_ports {state_in_ready* state_out_valid* state_out_data*}]
set_output_delay {*}$core -min 0 [get_ports {state_in_ready* state_out_valid* state_out_data*}]

# operands
set_input_delay {*}$core -max 455 [get_ports {op_valid op_kind* op_dest* op_data*}]
set_input_delay {*}$core -min 0 [get_ports {op_valid op_kind* op_dest* op_data*}]
set_output_delay {*}$core -max 455 [get_ports op_ready]
set_output_delay {*}$core -min 0 [get_ports op_ready]

# token outputs
set_output_delay {*}$core -max 333 [get_ports {out_valid* out_data*}]
set_output_delay {*}$core -min 0 [get_ports {out_valid* out_data*}]
set_input_delay {*}$core -max 333 [get_ports out_ready*]
set_input_delay {*}$core -min 0 [get_ports out_ready*]

# configuration
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$axi -max 833 $axil_inputs
set_input_delay {*}$axi -min 0 $axil_inputs
set_output_delay {*}$axi -max 833 $axil_outputs
set_output_delay {*}$axi -min 0 $axil_outputs

# Resets count from the clock pins, not from the tree's mean arrival, since their only bound below ignores clock
# latency and the tree's latency would otherwise be counted into the wire.
set_input_delay -clock clk -max 416.7 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock axi_clk -max 833.3 [get_ports axi_rst_n]
set_input_delay -clock axi_clk -min 0 [get_ports axi_rst_n]

# The reset ports are asynchronous and reach only the first stage of their synchronizers. Each wire is bounded to one
# period of its clock, and hold is left out because the synchronizer takes the reset at any phase.
set_max_delay -ignore_clock_latency 833.3 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1666.6 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# scan ports, with the top's last chain on axi_clk
set axi_chain {scan_in[135] scan_out[135]}
set core_scan_in [lmap port [get_ports scan_in*] { if {[get_full_name $port] in $axi_chain} continue; set port }]
set core_scan_out [lmap port [get_ports scan_out*] { if {[get_full_name $port] in $axi_chain} continue; set port }]
set_input_delay {*}$core -max 416.7 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 416.7 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 833.3 [get_ports {scan_in[135]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[135]}]
set_output_delay {*}$axi -max 833.3 [get_ports {scan_out[135]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[135]}]

# Functional mode holds scan_en low, so scan_in reaches only scan inputs that no flop loads, and scan_out carries no
# defined value outside shift. The equivalence check, run with scan_en = 0 against the RTL, which reads no scan_in
# and ties scan_out low, proves that no register and no other output depends on them. Shift mode times these paths,
# so here they keep only a bound of one scan period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 10000 -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
