source [file join [file dirname [file dirname [file normalize [info script]]]] flow steps common.tcl]

# A flow stage of the top as its own repair timed it: both corners, estimated wires, and the constraints read again
# once the wires are estimated. With TRUNK_AS_CLOCK, the trunk, tap and delay nets are first marked as clock nets.
open_stage $::env(STAGE)
set ::clock_tree_built 1
if {[info exists ::env(TRUNK_AS_CLOCK)] && $::env(TRUNK_AS_CLOCK)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(clock_|axi_clock_delay|u_core_clock_mux\.|u_axi_clock_mux\.)} [$inst getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isOutputSignal] && $net != "NULL"} {
        $net setSigType CLOCK
      }
    }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# hold cells and all logic cells by area
set hold_area 0.0
set hold_cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts "hold_cells $hold_cells"
puts "hold_area_um2 [format %.1f $hold_area]"
puts "cell_area_um2 [format %.1f $cell_area]"

# the hold cells in the cone of logic that each input port drives, up to registers and tiles
proc cone_hold_cells {port} {
  set found 0
  set seen [dict create]
  set nets [get_nets -quiet [get_full_name $port]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[regexp {^(SDF|DFF|ICG|ssm_tile)} [get_property $cell ref_name]]} {
          continue
        }
        if {[regexp {^hold[0-9]+$} $name]} {
          incr found
        }
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend next {*}[get_nets -quiet -of_objects $out]
        }
      }
    }
    set nets $next
  }
  return $found
}

# each input port's worst hold slack at each corner
set out [open $::env(OUT) w]
puts $out [join {port slow fast holds} \t]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk axi_clk scan_clk}} {
    continue
  }
  set row [list $name]
  foreach corner {slow fast} {
    set end [lindex [find_timing_paths -from $port -path_delay min -corner $corner] 0]
    lappend row [expr {$end eq "" ? "-" : [format %.1f [expr {[$end slack] * 1e12}]]}]
  }
  lappend row [cone_hold_cells $port]
  puts $out [join $row \t]
}
close $out
puts "stage_port_hold done"
