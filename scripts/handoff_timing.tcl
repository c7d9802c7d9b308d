proc give_up {text} {
  puts "handoff_timing FAIL $text"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    give_up "$name must name an existing file"
  }
  return $::env($name)
}

proc clock_edge_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return [sta::time_sta_ui $found]
}

foreach name {PLATFORM_DIR DESIGN MODE CORNER OUT} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set corner $::env(CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  give_up "CORNER must be slow, typical or fast, not $corner"
}
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set netlist [required NETLIST]
set spef [required SPEF]
set sdc_file [required SDC]

# one corner a session, all three threshold flavors, and the tile's view of the same corner at the top
set libs {}
foreach vt {LVT RVT SLVT} {
  set folder $::env(PLATFORM_DIR)/lib/NLDM
  lappend libs $folder/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
  lappend libs $folder/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  lappend libs $folder/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
  lappend libs $folder/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  lappend libs $folder/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
}
if {[info exists ::env(BLOCK_LIB)]} {
  lappend libs [required BLOCK_LIB]
}
foreach lib $libs {
  if {![file isfile $lib] || [catch {read_liberty $lib} message]} {
    give_up "cannot read $lib"
  }
}
# OpenROAD links the netlist against the kit's cells and the block's abstract
if {[info commands ord::get_db] ne ""} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
      read_lef $lef
    }
  }
}
if {[catch {read_verilog $netlist} message]} {
  give_up "cannot read $netlist: $message"
}
if {[catch {link_design $::env(DESIGN)} message] || [llength [get_cells -quiet *]] == 0} {
  give_up "cannot link $::env(DESIGN)"
}

# as sign-off reads it: the layout's parasitics, then the mode's constraints with the clocks propagated
set ::clock_tree_built 1
if {[catch {read_spef $spef} message]} {
  give_up "cannot read $spef: $message"
}
if {[catch {uplevel #0 [list source $sdc_file]} message]} {
  give_up "cannot read $sdc_file: $message"
}

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, and would leave the registers
# behind it untimed. Sign-off times them, so the enable is held at 0 here, with the functional enable free.
set held_gates 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -quiet [get_full_name $gate]/SE] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis 0 $pin
      incr held_gates
    }
  }
}

# With a gate held, the port budgets were counted without the registers behind it, which sign-off counts: the
# constraints are read again, so that the reference register is chosen with those registers clocked.
if {$held_gates} {
  if {[array exists ::clock_arrival::chosen]} {
    array unset ::clock_arrival::chosen
  }
  if {[catch {uplevel #0 [list source $sdc_file]} message]} {
    give_up "cannot read $sdc_file again: $message"
  }
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the loads that the constraints set are timed right only once the parasitics are read again
if {[catch {read_spef $spef} message]} {
  give_up "cannot read $spef again: $message"
}
set_cmd_units -time ps

set out [open $::env(OUT) w]
puts $out "design\t$::env(DESIGN)"
puts $out "mode\t$::env(MODE)"
puts $out "corner\t$corner"
puts $out "sdc\t$sdc_file"

# the mean arrival that the sign-off command's procedures count port budgets from, where the constraints use them
if {[info commands mean_clock_arrival] ne ""} {
  foreach clock [all_clocks] {
    puts $out "arrival\t[get_full_name $clock]\t[format %.3f [mean_clock_arrival [get_full_name $clock]]]"
  }
}

# the register that those procedures counted from, early and late, as the port delays see it under OCV
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    set early [clock_edge_arrival $pin min]
    set late [clock_edge_arrival $pin max]
    puts $out "reference\t$clock\t[get_full_name $pin]\t[format %.3f $early]\t[format %.3f $late]"
  }
}

# port lists that the constraints build in Tcl, resolved to names; other variables only fail the test quietly
if {[info commands suppress_message] ne ""} {
  suppress_message STA 2204
}
foreach name [lsort [info globals]] {
  if {[array exists ::$name] || [catch {llength [set ::$name]} length] || $length == 0} {
    continue
  }
  set names {}
  foreach object [set ::$name] {
    if {[catch {get_full_name $object} full] || [catch {get_ports $full} port] || $port ne $object} {
      set names {}
      break
    }
    lappend names $full
  }
  if {[llength $names]} {
    puts $out "ports\t$name\t$names"
  }
}
if {[info commands unsuppress_message] ne ""} {
  unsuppress_message STA 2204
}

set unannotated 0
with_output_to_variable text {report_parasitic_annotation}
if {[regexp {Found (\d+) unannotated drivers} $text -> count]} {
  set unannotated $count
}
puts $out "unannotated_drivers\t$unannotated"
puts $out "gates_freed\t$held_gates"
puts $out "setup_slack_ps\t[format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "hold_slack_ps\t[format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# the worst port paths, which the level's worst slack can hide
foreach {kind selection} [list input [list -from [all_inputs]] output [list -to [all_outputs]]] {
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
    set figure none
    if {[llength $ends]} {
      set figure [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
    puts $out "${kind}_${side}_slack_ps\t$figure"
  }
}
close $out

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
puts "handoff_timing pass"
