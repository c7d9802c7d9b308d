set misses 0

proc give_up {text} {
  puts "clock_trees FAIL $text"
  exit 1
}

proc miss {text} {
  puts "clock_trees FAIL $text"
  incr ::misses
}

proc required {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    give_up "$name must name an existing file or folder"
  }
  return $::env($name)
}

# one table of a clock_tree_path group in a timing view, by its timing type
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

if {![info exists ::env(PLATFORM_DIR)]} {
  give_up "PLATFORM_DIR must name the kit's platform folder"
}
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {![dict exists {slow SS fast FF typical TT} $corner]} {
  give_up "CORNER must be slow, fast or typical, not $corner"
}
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
if {![info exists ::env(SDC)]} {
  set ::env(SDC) constraints/ssm_cluster.$mode.sdc
}
set sdc_file [required SDC]
set def_file [required DEF]
set views [required TILE_VIEWS]
set view_lib $views/ssm_tile.$corner.lib

# libraries of the corner, all three threshold flavors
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

# The SDC's clock-path slew limits are kept as it sets them, since the timer gives no way to read them back.
set slew_limits {}
proc note_slew_limit {command operation} {
  set words [lrange $command 1 end]
  if {"-data_path" in $words && "-clock_path" ni $words} {
    return
  }
  set values [lsearch -all -inline -not -glob $words -*]
  lassign $values limit objects
  foreach object $objects {
    if {[catch {get_name $object} name] || $object ne [lindex [get_clocks -quiet $name] 0]} {
      continue
    }
    if {![dict exists $::slew_limits $name] || $limit < [dict get $::slew_limits $name]} {
      dict set ::slew_limits $name $limit
    }
  }
}
trace add execution set_max_transition enter note_slew_limit

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  give_up "cannot read $sdc_file: $message"
}
if {[llength [all_clocks]] == 0} {
  give_up "$sdc_file defines no clock"
}
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)]} {
  if {[catch {read_spef [required SPEF]} message]} {
    give_up "cannot read $::env(SPEF): $message"
  }
  puts "parasitics extracted"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated"
}

# the kit's Liberty sets ps, and the tile view's tables are added to the timer's figures as they stand
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  give_up "the timer does not report in ps"
}
puts "mode $mode"
puts "corner $corner"

# tile clock pins add the view's own insertion, midway between its earliest and latest register
set stream [open $view_lib]
set view_text [read $stream]
close $stream
set earliest [view_table $view_text min_clock_tree_path]
set latest [view_table $view_text max_clock_tree_path]

# The trees are told apart by their roots. In shift mode scan_clk reaches both through the clock muxes.
set trees {clk axi_clk}
set insertion {}
foreach tree $trees {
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
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]

  set latencies {}
  set tiles {}
  foreach pin $sinks {
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      set early [expr {$early + [interpolate $earliest [get_property $pin slew_min_rise]]}]
      set late [expr {$late + [interpolate $latest [get_property $pin slew_max_rise]]}]
      lappend tiles [expr {($early + $late) / 2}]
    }
    lappend latencies [expr {($early + $late) / 2}]
  }
  if {[llength $latencies] == 0} {
    give_up "the $tree tree reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  dict set insertion $tree $mean

  puts "${tree}_clock [get_name $clock]"
  puts "${tree}_sinks [llength $latencies]"
  puts "${tree}_tile_sinks [llength $tiles]"
  puts [format "${tree}_insertion_ps %.1f" $mean]
  puts [format "${tree}_insertion_min_ps %.1f" [tcl::mathfunc::min {*}$latencies]]
  puts [format "${tree}_insertion_max_ps %.1f" [tcl::mathfunc::max {*}$latencies]]
  if {[llength $tiles]} {
    puts [format "${tree}_tile_insertion_min_ps %.1f" [tcl::mathfunc::min {*}$tiles]]
    puts [format "${tree}_tile_insertion_max_ps %.1f" [tcl::mathfunc::max {*}$tiles]]
  }
}

# the review's bound between the two trees, at every corner and in both modes
set limit 30.0
set difference [expr {abs([dict get $insertion clk] - [dict get $insertion axi_clk])}]
puts [format "insertion_difference_ps %.1f" $difference]
puts "insertion_difference_limit_ps $limit"
if {$difference > $limit} {
  miss [format "the clk and axi_clk trees differ by %.1f ps in $mode mode at the $corner corner, limit %.0f" $difference $limit]
}

# report_clock_skew -clocks fails in this timer, so the report of all clocks is split by clock
foreach check {setup hold} {
  with_output_to_variable text [list report_clock_skew -$check -include_internal_latency -digits 3]
  set reported {}
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      continue
    }
    if {[regexp "^\\s*(-?\\d+\\.\\d+) $check skew" $line -> skew]} {
      dict set reported $name $skew
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $reported $name]} {
      give_up "no $check skew reported for $name"
    }
    puts [format "skew_${check}_${name}_ps %.1f" [dict get $reported $name]]
  }
}

# slew at every pin of each clock's network, against the SDC's clock-path limit where it sets one
set worst 0.0
set worst_pin ""
set over 0
set checked 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [get_fanout -from [get_property $clock sources] -flat -trace_arcs enabled] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    incr checked
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {[dict exists $slew_limits $name] && $slew > [dict get $slew_limits $name]} {
      incr over
      if {$over <= 10} {
        puts [format "clock_slew_over %s %s %.1f" $name [get_full_name $pin] $slew]
      }
    }
  }
}
if {$checked == 0} {
  give_up "no clock network pins found"
}
puts "clock_pins $checked"
puts [format "clock_slew_max_ps %.1f" $worst]
puts "clock_slew_max_pin $worst_pin"
if {[dict size $slew_limits]} {
  dict for {name limit} $slew_limits {
    puts [format "clock_slew_limit_${name}_ps %.1f" $limit]
  }
} else {
  puts "clock_slew_limit_ps none"
}
puts "clock_slew_misses $over"
if {$over} {
  miss "$over clock network pins over the SDC's clock-path slew limit"
}

if {$misses} {
  puts "clock_trees FAIL $misses misses in $mode mode at the $corner corner"
  exit 1
}
puts "clock_trees pass"
