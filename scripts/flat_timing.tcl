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
set held_gates 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -quiet [get_full_name $gate]/SE] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis 0 $pin
      incr held_gates
    }
  }
}
if {$held_gates} {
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
