proc give_up {text} {
  puts "handoff_liberty FAIL $text"
  exit 1
}

foreach name {LIB NETLIST DESIGN CORNER OUT} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set design $::env(DESIGN)

# a wrapper with the netlist's ports, each tied to the pin of the same name on the view
set stream [open $::env(NETLIST)]
set ports {}
set declarations {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range $name;"
  } elseif {[llength $ports] && [regexp {^\s*wire\s} $line]} {
    break
  }
}
close $stream
if {![llength $ports]} {
  give_up "$::env(NETLIST) declares no ports"
}
set wrapper $::env(OUT).v
set stream [open $wrapper w]
puts $stream "module view_wrapper ([join $ports {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $design u_view ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $stream "endmodule"
close $stream

if {[catch {read_liberty $::env(LIB)} message]} {
  give_up "cannot read $::env(LIB): $message"
}
if {[llength [get_lib_cells -quiet */$design]] != 1} {
  give_up "$::env(LIB) has no cell $design"
}
if {[catch {read_verilog $wrapper} message] || [catch {link_design view_wrapper} message]} {
  give_up "cannot link the view: $message"
}
set pins [llength [get_pins u_view/*]]
set bits [llength [get_ports *]]
if {$pins != $bits} {
  give_up "the view has $pins pins for the netlist's $bits port bits"
}

# clock to output with every output at the clock's edge: the slowest through the setup slack, the fastest through hold
set_cmd_units -time ps
set out [open $::env(OUT) w]
puts $out "corner\t$::env(CORNER)"
puts $out "pins\t$pins"
foreach clock {clk axi_clk} {
  if {[llength [get_pins -quiet u_view/$clock]] == 0} {
    continue
  }
  create_clock -name $clock -period 10000 [get_ports $clock]
  set outputs [all_outputs]
  set_output_delay -clock $clock 0 $outputs
  set late [expr {10000 - [sta::time_sta_ui [sta::worst_slack_cmd max]]}]
  set early [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts $out "clock_to_output\t$clock\t[format %.1f $early]\t[format %.1f $late]"
  unset_output_delay -clock $clock $outputs
  delete_clock [get_clocks $clock]
}
close $out
puts "handoff_liberty pass"
