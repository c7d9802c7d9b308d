create_clock -name clk -period 833.3 [get_ports clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# a port list that no session resolved
set_input_delay {*}$core -max 370 $missing_ports
