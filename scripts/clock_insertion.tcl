proc give_up {text} {
  puts "clock_insertion FAIL $text"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    give_up "$name must name an existing file or folder"
  }
  return $::env($name)
}

# one clock_tree_path table of the tile view, indexed by input transition
proc view_table {text type} {
  set pattern [format {timing_type\s*:\s*%s\s*;\s*cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]*)"\)} $type]
  if {[llength [regexp -all -inline $pattern $text]] != 3} {
    give_up "the tile view holds no single $type table"
  }
  regexp $pattern $text -> template values
  set pattern [format {lu_table_template\(%s\)\s*\x7b\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\("([^"]*)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    give_up "the tile view's template $template is not indexed by input transition"
  }
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set k 0} {$k < $last - 1 && $slew > [lindex $index $k+1]} {incr k} {}
  set x0 [lindex $index $k]
  set x1 [lindex $index $k+1]
  set y0 [lindex $values $k]
  set y1 [lindex $values $k+1]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set platform [required PLATFORM_DIR]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![dict exists {slow SS fast FF typical TT} $corner]} {
  give_up "CORNER must be slow, typical or fast, not $corner"
}
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
if {![info exists ::env(SDC)]} {
  set ::env(SDC) constraints/ssm_cluster.$mode.sdc
}
set sdc_file [required SDC]
set def_file [required DEF]
set spef_file [required SPEF]
set views [required TILE_VIEWS]
set view_lib $views/ssm_tile.$corner.lib

# the corner's cells in all three threshold flavors, and the tile's view
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lefs $views/ssm_tile.lef
foreach lef $lefs {
  if {![file isfile $lef] || [catch {read_lef $lef} message]} {
    give_up "cannot read $lef"
  }
}
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
}
lappend libs $view_lib
foreach lib $libs {
  if {![file isfile $lib] || [catch {read_liberty $lib} message]} {
    give_up "cannot read $lib"
  }
}
if {[catch {read_def $def_file} message]} {
  give_up "cannot read $def_file: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  give_up "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef_file} message]} {
  give_up "cannot read $spef_file: $message"
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  give_up "the timer does not report in ps"
}

# The port budgets count from this figure, the registers' mean arrival midway between early and late with the
# SDC's derates, as the SDC's own helper computes it.
set budget_reference {}
foreach clock [all_clocks] {
  dict set budget_reference [get_name $clock] [mean_clock_arrival [get_name $clock]]
}

# the table's figures are nominal, without the 5% derates
unset_timing_derate

set stream [open $view_lib]
set view_text [read $stream]
close $stream
set earliest_table [view_table $view_text min_clock_tree_path]
set latest_table [view_table $view_text max_clock_tree_path]

# In shift mode scan_clk reaches both trees through the clock muxes, so each tree is told apart by its root port.
foreach tree {clk axi_clk} {
  set root [get_ports -quiet $tree]
  if {[llength $root] == 0} {
    give_up "no $tree port"
  }
  set sinks [get_fanout -from $root -flat -trace_arcs all -endpoints_only]
  set members {}
  foreach pin $sinks {
    dict set members $pin 1
  }
  set reaching {}
  foreach clock [all_clocks] {
    foreach pin [get_fanout -from [get_property $clock sources] -flat -trace_arcs enabled -endpoints_only] {
      if {[dict exists $members $pin]} {
        lappend reaching $clock
        break
      }
    }
  }
  if {[llength $reaching] != 1} {
    give_up "[llength $reaching] clocks reach the $tree tree in $mode mode"
  }
  set clock [lindex $reaching 0]
  set clock_name [get_name $clock]
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]

  # top registers from the timer, tile registers as the tile pin plus the view's earliest and latest register
  set top {}
  set tile_early {}
  set tile_late {}
  foreach pin $sinks {
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      lappend tile_early [expr {$early + [interpolate $earliest_table [get_property $pin slew_min_rise]]}]
      lappend tile_late [expr {$late + [interpolate $latest_table [get_property $pin slew_max_rise]]}]
    } else {
      lappend top $early $late
    }
  }
  if {![llength $top]} {
    give_up "the $tree tree reaches no register of the top"
  }
  set line [format "clock_insertion %s %s pin %s tree %s clock %s top_registers %d top_min_ps %.1f top_max_ps %.1f" \
    $mode $corner $source $tree $clock_name [expr {[llength $top] / 2}] \
    [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
  if {[llength $tile_early]} {
    append line [format " tile_pins %d tile_min_ps %.1f tile_max_ps %.1f" [llength $tile_early] \
      [tcl::mathfunc::min {*}$tile_early] [tcl::mathfunc::max {*}$tile_late]]
  }
  append line [format " budget_reference_ps %.1f" [dict get $budget_reference $clock_name]]
  puts $line
}
puts "clock_insertion pass"
