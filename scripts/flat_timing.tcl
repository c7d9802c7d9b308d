set misses 0

proc give_up {text} {
  puts "flat_timing FAIL $text"
  exit 1
}

proc miss {text} {
  puts "flat_timing FAIL $text"
  incr ::misses
}

proc required {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    give_up "$name must name an existing file"
  }
  return $::env($name)
}

proc module_name {netlist} {
  set stream [open $netlist]
  set head [read $stream 65536]
  close $stream
  if {![regexp {module\s+(\S+)} $head -> name]} {
    give_up "$netlist declares no module"
  }
  return $name
}

proc ps {time} {
  return [format %.1f $time]
}

if {![info exists ::env(PLATFORM_DIR)]} {
  give_up "PLATFORM_DIR must name the kit's platform folder"
}
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {![dict exists {slow SS fast FF} $corner]} {
  give_up "CORNER must be slow or fast, not $corner"
}
set kit_corner [dict get {slow SS fast FF} $corner]

set tile_netlist [required TILE_NETLIST]
set tile_spef [required TILE_SPEF]
set tile_module [module_name $tile_netlist]
set netlists [list $tile_netlist]
set top $tile_module
if {[info exists ::env(CLUSTER_NETLIST)]} {
  lappend netlists [required CLUSTER_NETLIST]
  set top [module_name $::env(CLUSTER_NETLIST)]
}
if {![info exists ::env(SDC)]} {
  set ::env(SDC) constraints/$top.$mode.sdc
}
set sdc_file [required SDC]

# one corner a session, all three threshold flavors
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
}
foreach lib $libs {
  if {![file isfile $lib] || [catch {read_liberty $lib} message]} {
    give_up "cannot read $lib"
  }
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    give_up "cannot read $netlist: $message"
  }
}
if {[catch {link_design $top} message] || [llength [get_cells -quiet *]] == 0} {
  give_up "cannot link $top"
}

puts "design $top"
puts "mode $mode"
puts "corner $corner"

# parasitics of the top where it has been routed, then of each tile copy
# The top's SPEF goes first. Read after the tiles', the nets that cross a tile's edge keep only the tile's side.
set tiles [get_cells -quiet -filter "ref_name == $tile_module" *]
if {$top eq $tile_module} {
  if {[catch {read_spef $tile_spef} message]} {
    give_up "cannot read $tile_spef: $message"
  }
} else {
  if {[llength $tiles] == 0} {
    give_up "$top holds no $tile_module"
  }
  if {[info exists ::env(CLUSTER_SPEF)]} {
    if {[catch {read_spef [required CLUSTER_SPEF]} message]} {
      give_up "cannot read $::env(CLUSTER_SPEF): $message"
    }
    puts "top_parasitics extracted"
  } else {
    puts "top_parasitics none"
  }
  foreach tile $tiles {
    if {[catch {read_spef -path [get_full_name $tile] $tile_spef} message]} {
      give_up "cannot read $tile_spef for [get_full_name $tile]: $message"
    }
  }
}
puts "tiles [llength $tiles]"
set tile_names [lmap tile $tiles { get_full_name $tile }]

# a pin is inside a tile when its first level is a tile, and every pin is when the tile is timed alone
proc in_tile {name} {
  if {[llength $::tile_names] == 0} {
    return [expr {[string first / $name] >= 0}]
  }
  return [expr {[lindex [split $name /] 0] in $::tile_names}]
}

# At the top the port budgets count from the register that the cluster's own sessions chose, among the top's registers
# alone, because the cluster is signed off with the tiles as macros. In the flat netlist at_mean_arrival would choose
# among the tiles' registers too, so the constraints are read with that choice put in its place.
set references {}
set top_clock_pins {}
if {[llength $tiles]} {
  if {![info exists ::env(REFERENCES)]} {
    give_up "REFERENCES must name the folder of the cluster's own constraint sessions"
  }
  set reference_file [file join $::env(REFERENCES) constraints.$mode.$corner.tsv]
  if {![file isfile $reference_file]} {
    give_up "$reference_file is missing"
  }
  set stream [open $reference_file]
  set reference_text [read $stream]
  close $stream
  foreach line [split $reference_text \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      mode - corner {
        if {[lindex $fields 1] ne [set [lindex $fields 0]]} {
          give_up "$reference_file holds the [lindex $fields 1] [lindex $fields 0]"
        }
      }
      arrival {
        dict set references [lindex $fields 1] mean [lindex $fields 2]
      }
      reference {
        if {[llength $fields] != 5} {
          give_up "cannot read '$line' in $reference_file"
        }
        lassign $fields - clock name early late
        dict set references $clock pin $name
        dict set references $clock early $early
        dict set references $clock late $late
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![in_tile $name]} {
      dict set top_clock_pins $name $pin
    }
  }
}

proc cluster_reference {clock} {
  if {![dict exists $::references $clock pin]} {
    give_up "the cluster's own sessions chose no reference register for $clock"
  }
  set name [dict get $::references $clock pin]
  if {![dict exists $::top_clock_pins $name]} {
    give_up "the reference register $name of $clock is no register of the top"
  }
  return [list -clock $clock -reference_pin [dict get $::top_clock_pins $name]]
}

if {[llength $tiles]} {
  set stream [open $sdc_file]
  set sdc_text [read $stream]
  close $stream
  set resolved [regsub -all {\[at_mean_arrival\s+([^]\s]+)\s*\]} $sdc_text {[cluster_reference \1]} sdc_text]
  if {$resolved == 0 || [string match *at_mean_arrival* $sdc_text]} {
    give_up "$sdc_file has no port budget in the form \[at_mean_arrival CLOCK\] or one in another form"
  }
  set stream [file tempfile flat_sdc_file flat_timing.sdc]
  puts $stream $sdc_text
  close $stream
  puts "references_resolved $resolved"
  set sdc_file $flat_sdc_file
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  give_up "cannot read $sdc_file: $message"
}
if {[llength [all_clocks]] == 0} {
  give_up "$sdc_file defines no clock"
}

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, which would leave the registers
# behind it untimed in shift mode. Sign-off times them, so the enable is held at 0 with the functional enable free,
# and the constraints are read again so that the port budgets count those registers too.
# The pins are held in one command: held one at a time, each command propagated the constants again over every pin
# held before it, which with the tiles' inferred gates ran for hours.
set held_pins {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -quiet [get_full_name $gate]/SE] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_pins $pin
    }
  }
}
set held_gates [llength $held_pins]
if {$held_gates} {
  set_case_analysis 0 $held_pins
  if {[catch {read_sdc $sdc_file} message]} {
    give_up "cannot read $sdc_file again: $message"
  }
}
puts "gates_freed $held_gates"
set_propagated_clock [all_clocks]

# Without the top's parasitics its nets carry pin loads only, and the nets that cross into a tile are annotated
# on the tile's side alone. Otherwise every driver with a load must be annotated in full.
set complete [expr {$top eq $tile_module || [info exists ::env(CLUSTER_SPEF)]}]
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
set unannotated 0
set partial 0
set missing 0
set section ""
foreach line [split $text \n] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
    set section full
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    set section partial
  } elseif {$section eq "full" && [regexp {^ (\S+)} $line -> name] && ($complete || [in_tile $name])} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set loads [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] - 1}]
    } else {
      set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    }
    if {$loads > 0} {
      incr missing
    }
  }
}
if {$complete} {
  incr missing $partial
}
puts "unannotated_drivers $unannotated"
puts "partially_annotated_drivers $partial"
puts "missing_parasitics_drivers $missing"
if {$missing} {
  miss "$missing loaded drivers without full parasitics"
}

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  give_up "the timer does not report in ps"
}

# the reference register and the top's own mean arrival must be those of the cluster's sessions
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

set tolerance [expr {[info exists ::env(REFERENCE_TOLERANCE_PS)] ? $::env(REFERENCE_TOLERANCE_PS) : 1.0}]
dict for {clock facts} $references {
  if {![dict exists $facts pin] || ![dict exists $facts mean]} {
    miss "the cluster's own sessions give no reference register or mean arrival for $clock"
    continue
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set top_times {}
  set all_times {}
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    lappend all_times $time
    if {![in_tile [get_full_name $pin]]} {
      lappend top_times $time
    }
  }
  if {[llength $top_times] == 0} {
    miss "$clock reaches no register of the top"
    continue
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  set all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
  set pin [dict get $top_clock_pins [dict get $facts pin]]
  set early [clock_edge_arrival $pin min]
  set late [clock_edge_arrival $pin max]
  puts "reference_${clock} [dict get $facts pin]"
  puts "reference_${clock}_early_ps [ps $early] cluster [ps [dict get $facts early]]"
  puts "reference_${clock}_late_ps [ps $late] cluster [ps [dict get $facts late]]"
  puts "mean_arrival_${clock}_ps top [ps $top_mean] cluster [ps [dict get $facts mean]] with_tiles [ps $all_mean]"
  foreach {label flat cluster} [list "early arrival" $early [dict get $facts early] "late arrival" $late [dict get $facts late] \
    "mean arrival of the top's registers" $top_mean [dict get $facts mean]] {
    if {abs($flat - $cluster) > $tolerance} {
      miss "$clock $label [ps $flat] ps differs from the cluster's [ps $cluster] ps by more than $tolerance ps"
    }
  }
}
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  puts "${check}_wns_ps [ps [expr {min(0.0, $worst)}]]"
  puts "${check}_tns_ps [ps [sta::total_negative_slack -$delay]]"
  puts "${check}_worst_slack_ps [ps $worst]"
  if {$worst < 0} {
    miss "$check slack [ps $worst] ps in $mode mode at the $corner corner"
  }
}

# path classes by where they start and end, the ports counting as the top
set tile_starts {}
set top_starts [all_inputs]
foreach pin [all_registers -clock_pins] {
  if {[in_tile [get_full_name $pin]]} {
    lappend tile_starts $pin
  } else {
    lappend top_starts $pin
  }
}
set top_ends [all_outputs]
foreach pin [all_registers -data_pins] {
  if {![in_tile [get_full_name $pin]]} {
    lappend top_ends $pin
  }
}

# A path group of the paths that end at the top lets one search from each side find the worst path to either end.
# Each search frees the paths of the one before, so only their figures are kept.
group_path -name top_ends -to $top_ends
set worst {}
foreach {origin starts} [list tile $tile_starts top $top_starts] {
  if {[llength $starts] == 0} {
    continue
  }
  foreach path [find_timing_paths -path_delay min_max -from $starts -group_path_count 1] {
    set end [expr {[in_tile [get_full_name [get_property $path endpoint]]] ? "tile" : "top"}]
    set class [dict get {tile,tile inside_tile tile,top tile_to_top top,tile top_to_tile top,top top} $origin,$end]
    set check [dict get {max setup min hold} [$path min_max]]
    set slack [get_property $path slack]
    if {![dict exists $worst $check $class] || $slack < [lindex [dict get $worst $check $class] 0]} {
      dict set worst $check $class [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
foreach check {setup hold} {
  foreach class {inside_tile tile_to_top top_to_tile top} {
    if {![dict exists $worst $check $class]} {
      puts "${check}_${class}_ps none"
      continue
    }
    lassign [dict get $worst $check $class] slack from to
    puts "${check}_${class}_ps [ps $slack]"
    puts "${check}_${class}_from $from"
    puts "${check}_${class}_to $to"
  }
}

if {$misses} {
  puts "flat_timing FAIL $misses misses in $mode mode at the $corner corner"
  exit 1
}
puts "flat_timing pass"
