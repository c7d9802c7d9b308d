# Static IR drop of the cluster's grid over every tile instance, with the tiles' own current.
#
# The top's grid is analysed from its bump feed points (the sources in the cluster's sign-off configuration) with
# each tile drawing its sign-off power and the top's own cells the power that the timer gives them at the typical
# corner from the functional constraints, extracted parasitics and the workload's activity. For each tile instance
# the script reports the drop at the top to that instance, the tile's own drop from its sign-off run added on top,
# and both at 1.25 times the power (drop is linear in current). It fails where a figure is over the
# specification's share: 1.8% at the top and 3% in all at 1.25 times peak power, where the activity annotates
# fewer than 99% of the top's registers, or where any input is missing or any figure cannot be read.
#
# Environment: DEF (the cluster's final DEF), SPEF, SDC, TILE_LEF, TILE_POWER_MW, TILE_IR_PCT (the tile's own drop
# at peak, one figure for both rails or "VDD VSS"), SOURCES (the sign-off configuration that holds sources.VDD and
# sources.VSS), ACTIVITY (a SAIF of the peak window in the layout's names) and ACTIVITY_SCOPE (the DUT's path in
# it), PLATFORM_DIR, OUT (a folder for the voltage files).

proc give_up {text} {
  puts "top_ir FAIL $text"
  exit 1
}

foreach name {DEF SPEF SDC TILE_LEF TILE_POWER_MW TILE_IR_PCT SOURCES ACTIVITY ACTIVITY_SCOPE PLATFORM_DIR OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach name {DEF SPEF SDC TILE_LEF SOURCES ACTIVITY} {
  if {![file isfile $::env($name)]} {
    give_up "$name names no file: $::env($name)"
  }
}
set platform $::env(PLATFORM_DIR)
set supply 0.7
set top_limit_pct 1.8
set total_limit_pct 3.0
set scale 1.25
set register_annotation_pct 99.0

set tile_power_mw $::env(TILE_POWER_MW)
if {![string is double -strict $tile_power_mw] || $tile_power_mw <= 0} {
  give_up "TILE_POWER_MW is no positive number: $tile_power_mw"
}
set tile_ir $::env(TILE_IR_PCT)
if {[llength $tile_ir] == 1} {
  set tile_ir [list $tile_ir $tile_ir]
}
foreach value $tile_ir {
  if {[llength $tile_ir] != 2 || ![string is double -strict $value] || $value < 0} {
    give_up "TILE_IR_PCT is not one or two non-negative numbers: $::env(TILE_IR_PCT)"
  }
}
set tile_ir [dict create VDD [lindex $tile_ir 0] VSS [lindex $tile_ir 1]]

# the sources, as the sign-off configuration lists them: [["M9", x, y], ...] in um for each rail
set text [read [open $::env(SOURCES)]]
set sources [dict create]
foreach rail {VDD VSS} {
  if {![regexp -line "^sources\\.$rail = \\\[(.*)\\\]\$" $text -> body]} {
    give_up "$::env(SOURCES) has no line sources.$rail"
  }
  set points {}
  foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $body] {
    lappend points [list $layer $x $y]
  }
  if {![llength $points]} {
    give_up "sources.$rail lists no point"
  }
  dict set sources $rail $points
}

suppress_message STA 1212
suppress_message ORD 2056
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $::env(TILE_LEF)
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set lib [lindex [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib*] 0]
      if {$lib eq ""} {
        error "no typical Liberty for $group $vt"
      }
      read_liberty $lib
    }
  }
  read_def $::env(DEF)
} message]} {
  give_up "cannot load the design: $message"
}

# the platform leaves M8 and M9 without resistance; the extraction rules give them 8.4 and 8.9 mohm a square
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} {
  give_up "found [llength $tiles] tile instances, not 8"
}
foreach tile $tiles {
  set_pdnsim_inst_power -inst $tile -power [expr {$tile_power_mw * 1e-3}]
}

# each feed point becomes a 2 um square pin of its rail on its layer, as a bump's landing on the strap
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    give_up "no net $rail"
  }
  set bterm [$block findBTerm ${rail}_bumps]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net ${rail}_bumps]
  }
  $bterm setSigType [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  foreach point [dict get $sources $rail] {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      give_up "no layer $layer_name"
    }
    set pin [odb::dbBPin_create $bterm]
    set x0 [expr {round(($x - 1.0) * 1000)}]
    set y0 [expr {round(($y - 1.0) * 1000)}]
    odb::dbBox_create $pin $layer $x0 $y0 [expr {$x0 + 2000}] [expr {$y0 + 2000}]
    $pin setPlacementStatus FIRM
  }
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
}

# A new terminal on a supply net drops the parasitics that the timer has read, so the constraints and parasitics
# come after the bump pins.
if {[catch {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} message]} {
  give_up "cannot load the constraints and parasitics: $message"
}

# The tiles are read without a timing view. The timer takes activity only at an input or a register, never at a
# macro output behind a clock arc, and would give every net that a tile drives its default activity. Without the
# view each tile output is an input of the timer's graph, which takes the workload's activity at the tile pins.
if {[catch {read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)} message]} {
  give_up "cannot read the activity: $message"
}
set registers 0
set annotated 0
foreach register [all_registers -cells] {
  incr registers
  set origins {}
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    lappend origins [lindex [get_property $pin activity] 2]
  }
  if {[llength $origins] && [lsort -unique $origins] eq "saif"} {
    incr annotated
  } elseif {$registers - $annotated <= 10} {
    puts "top_ir activity not annotated: [get_full_name $register] ([get_property $register ref_name])"
  }
}
if {!$registers} {
  give_up "the design has no register"
}
set annotated_pct [expr {100.0 * $annotated / $registers}]
puts [format "top_ir activity registers %d of %d annotated (%.1f%%)" $annotated $registers $annotated_pct]
if {$annotated_pct < $register_annotation_pct} {
  give_up [format "the activity annotates %d of %d registers, under %.0f%%" $annotated $registers \
    $register_annotation_pct]
}

# the power of the top's own cells, by group: total, sequential, combinational, clock, macro and pad
set power [sta::design_power [sta::cmd_scene]]
set line "top_ir top_power_mw"
foreach group {total sequential combinational clock} start {0 4 8 12} {
  lassign [lrange $power $start [expr {$start + 3}]] internal switching leakage total
  append line [format " %s %.2f" $group [expr {$total * 1e3}]]
}
lassign $power internal switching leakage top_power
puts [format "%s internal %.2f switching %.2f leakage %.2f" $line [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

file mkdir $::env(OUT)
set failed 0
foreach rail {VDD VSS} {
  set file $::env(OUT)/$rail.voltage.csv
  file delete $file
  if {[catch {analyze_power_grid -net $rail -voltage_file $file} message]} {
    give_up "analysis of $rail stopped: $message"
  }
  if {![file isfile $file]} {
    give_up "analysis of $rail wrote no voltage file"
  }
  set stream [open $file]
  set header [gets $stream]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    give_up "unexpected header in $file: $header"
  }
  set worst [dict create]
  set top_worst 0.0
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      give_up "unparsed line in $file: $line"
    }
    incr rows
    set name [lindex $fields 0]
    set volts [lindex $fields 5]
    set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    if {$name in $tiles} {
      if {![dict exists $worst $name] || $drop > [dict get $worst $name]} {
        dict set worst $name $drop
      }
    } elseif {$drop > $top_worst} {
      set top_worst $drop
    }
  }
  close $stream
  if {!$rows} {
    give_up "$file holds no node"
  }
  set top_pct [expr {100.0 * $top_worst / $supply}]
  puts [format "top_ir %s top_cells_worst_pct %.3f at_1.25_pct %.3f" $rail $top_pct [expr {$scale * $top_pct}]]
  if {$top_pct > $top_limit_pct} {
    puts [format "top_ir FAIL %s top cells %.3f%% over %.1f%%" $rail $top_pct $top_limit_pct]
    set failed 1
  }
  foreach tile $tiles {
    if {![dict exists $worst $tile]} {
      give_up "$file gives no voltage for $tile"
    }
    set pct [expr {100.0 * [dict get $worst $tile] / $supply}]
    set total [expr {$scale * ($pct + [dict get $tile_ir $rail])}]
    puts [format "top_ir %s %s top_pct %.3f with_tile_pct %.3f at_1.25_pct %.3f" $rail $tile $pct \
      [expr {$pct + [dict get $tile_ir $rail]}] $total]
    if {$pct > $top_limit_pct} {
      puts [format "top_ir FAIL %s %s top share %.3f%% over %.1f%%" $rail $tile $pct $top_limit_pct]
      set failed 1
    }
    if {$total > $total_limit_pct} {
      puts [format "top_ir FAIL %s %s %.3f%% at 1.25 times peak over %.1f%%" $rail $tile $total $total_limit_pct]
      set failed 1
    }
  }
}

# the analysis must have drawn the power reported above
set drawn [lindex [sta::design_power [sta::cmd_scene]] 3]
if {abs($drawn - $top_power) > 0.01 * $top_power} {
  give_up [format "the top's cells drew %.2f mW in the analysis against %.2f mW before it" [expr {$drawn * 1e3}] \
    [expr {$top_power * 1e3}]]
}
if {$failed} {
  exit 1
}
puts "top_ir PASS"
