set misses 0

proc give_up {text} {
  puts "handoff_lef FAIL $text"
  exit 1
}

proc miss {text} {
  puts "handoff_lef FAIL $text"
  incr ::misses
}

proc some {items} {
  return "[join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]"
}

proc box_text {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach name {PLATFORM_DIR DESIGN LEF DEF SUPPLY_LAYER OUT} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set design $::env(DESIGN)

# edges of the signal pins, from the specification's floorplan; every other signal pin is on the south edge
set sides {
  ssm_tile {{^(state_in_|op_)} west {^(state_out_|out_)} east}
  ssm_cluster {{^(state_in_|op_)} west {^state_out_} east}
}
if {![dict exists $sides $design]} {
  give_up "no pin edges for $design"
}

# the layout first, in a database of its own
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
    read_lef $lef
  }
}
if {[catch {read_def $::env(DEF)} message]} {
  give_up "cannot read $::env(DEF): $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set layout_pins {}
set layout_supplies {}
foreach term [$block getBTerms] {
  set boxes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [concat [[$box getTechLayer] getName] [box_text $box]]
    }
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict set layout_supplies [$term getName] [lsort $boxes]
  } else {
    dict set layout_pins [$term getName] [lsort $boxes]
  }
}

# supplies without pins in the layout are offered on their straps of the supply layer
foreach name {VDD VSS} {
  if {[dict exists $layout_supplies $name]} {
    continue
  }
  set boxes {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $::env(SUPPLY_LAYER)} {
          lappend boxes [concat $::env(SUPPLY_LAYER) [box_text $box]]
        }
      }
    }
  }
  dict set layout_supplies $name [lsort $boxes]
}

# then the view, as a chip's tools read it
set db [odb::dbDatabase_create]
odb::read_lef $db $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
if {[catch {odb::read_lef $db $::env(LEF)} library] || $library eq "NULL"} {
  give_up "cannot read $::env(LEF)"
}
set master [$library findMaster $design]
if {$master eq "NULL"} {
  give_up "$::env(LEF) has no macro $design"
}
set scale [expr {double([$block getDbUnitsPerMicron]) / [[$db getTech] getDbUnitsPerMicron]}]
set width [expr {round([$master getWidth] * $scale)}]
set height [expr {round([$master getHeight] * $scale)}]
puts "size [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"
if {[$die xMin] != 0 || [$die yMin] != 0 || $width != [$die xMax] || $height != [$die yMax]} {
  miss "the macro measures $width x $height, the layout's die [box_text $die]"
}
if {[$master getType] ne "BLOCK"} {
  miss "the macro is of class [$master getType], not BLOCK"
}

set view_pins {}
set view_supplies {}
foreach term [$master getMTerms] {
  set boxes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend boxes [concat [[$box getTechLayer] getName] [lmap value [box_text $box] {expr {round($value * $scale)}}]]
    }
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict set view_supplies [$term getName] [list [$term getSigType] [lsort $boxes]]
  } else {
    dict set view_pins [$term getName] [lsort $boxes]
  }
}

# signal pins: the layout's, in the same place, each on its edge
set missing [lmap name [dict keys $layout_pins] { if {[dict exists $view_pins $name]} continue; set name }]
set extra [lmap name [dict keys $view_pins] { if {[dict exists $layout_pins $name]} continue; set name }]
if {[llength $missing] || [llength $extra]} {
  miss "[llength $missing] of the layout's pins missing ([some $missing]), [llength $extra] not in the layout ([some $extra])"
}
set moved {}
set wrong {}
dict for {name boxes} $view_pins {
  if {[dict exists $layout_pins $name] && [dict get $layout_pins $name] ne $boxes} {
    lappend moved $name
  }
  lassign [lrange [lindex $boxes 0] 1 end] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set gaps [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set wanted south
  dict for {pattern edge} [dict get $sides $design] {
    if {[regexp $pattern $name]} {
      set wanted $edge
    }
  }
  if {$side ne $wanted} {
    lappend wrong "$name on $side"
  }
}
if {[llength $moved]} {
  miss "[llength $moved] pins differ from the layout's: [some $moved]"
}
if {[llength $wrong]} {
  miss "[llength $wrong] pins on the wrong edge: [some $wrong]"
}
puts "signal_pins [dict size $view_pins]"

# supply pins: each net's shapes, all on the supply layer and the same as the layout's
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $view_supplies $name]} {
    miss "no $name pin"
    continue
  }
  lassign [dict get $view_supplies $name] use boxes
  if {$use ne $type} {
    miss "$name is of use $use, not $type"
  }
  set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
  if {$layers ne [list $::env(SUPPLY_LAYER)]} {
    miss "$name has shapes on [join $layers {, }], not on $::env(SUPPLY_LAYER) alone"
  }
  if {$boxes ne [dict get $layout_supplies $name]} {
    miss "$name has [llength $boxes] shapes, the layout [llength [dict get $layout_supplies $name]] on $::env(SUPPLY_LAYER), not the same"
  }
  puts "supply_pin $name [llength $boxes] shapes on [join $layers {, }]"
}

set out [open $::env(OUT) w]
puts $out "size_um\t[expr {$width / 1000.0}]\t[expr {$height / 1000.0}]"
puts $out "signal_pins\t[dict size $view_pins]"
foreach name {VDD VSS} {
  if {[dict exists $view_supplies $name]} {
    puts $out "supply_shapes\t$name\t[llength [lindex [dict get $view_supplies $name] 1]]"
  }
}
puts $out "misses\t$misses"
close $out
if {$misses} {
  exit 1
}
puts "handoff_lef pass"
