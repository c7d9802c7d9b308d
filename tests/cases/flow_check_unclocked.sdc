# the tile's constraints without its clock, so that every register is unclocked
set_input_delay -max 0 [get_ports op_valid]
