proc give_up {text} {
  puts "cell_classes FAIL $text"
  exit 1
}

foreach name {DEF PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
if {![file isfile $::env(DEF)]} {
  give_up "no layout $::env(DEF)"
}

# cells are told apart by their names and masters, so no Liberty is read
suppress_message ORD 2011

set lefs [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  lappend lefs $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {[info exists ::env(TILE_LEF)] && $::env(TILE_LEF) ne ""} {
  lappend lefs $::env(TILE_LEF)
}
foreach lef $lefs {
  if {![file isfile $lef] || [catch {read_lef $lef}]} {
    give_up "cannot read $lef"
  }
}
if {[catch {read_def $::env(DEF)} message]} {
  give_up "cannot read $::env(DEF): $message"
}

# classes in the order that they are tried, each by instance name or master name
set classes {
  fill        {master {^(FILLER|FILLERxp5|DECAP)}}
  tap         {master {^TAPCELL}}
  tie         {master {^TIE(HI|LO)}}
  macro       {block 1}
  patch       {name {^(scan_hold|bypass_hold)[0-9]+$}}
  reset_hold  {name {^reset_hold[0-9]+$}}
  clock_tree  {name {^(clkbuf_|clkload|axi_clock_|clock_trunk_|clock_tap_|clock_delay_|clock_tile_delay)}}
  clock_gate  {master {^ICG} name {clock_mux[.\\]}}
  register    {master {^(SDF|DFF|DHL|DLL|ASYNC)}}
  hold        {name {^hold[0-9]+$}}
  setup       {name {^(rebuffer|split|gain)[0-9]+$}}
  port_buffer {name {^(input|output|port_buffer|eco_port_buffer)[0-9]+$}}
  electrical  {name {^(load_slew|max_length|fanout|max_cap)[0-9]+$}}
  eco_logic   {name {^eco[0-9]+_}}
  logic       {name {^(_[0-9]+_$|u_|lane_slice|[a-z_]+\$_)}}
}
set labels {
  fill        "fillers and decaps"
  tap         "taps"
  tie         "ties"
  macro       "hardened blocks"
  patch       "patch cells (scan and bypass hold)"
  reset_hold  "ECO reset hold buffers"
  clock_tree  "clock-tree buffers"
  clock_gate  "clock gates and muxes"
  register    "registers"
  hold        "hold buffers"
  setup       "setup-repair buffers"
  port_buffer "port buffers"
  electrical  "slew, fanout and length buffers"
  eco_logic   "logic copied by a functional ECO"
  logic       "logic"
}
# sign-off counts cells as placed without fill, decaps, taps and blocks
set unplaced {fill tap macro}

set counts [dict create]
foreach class [dict keys $classes] {
  dict set counts $class 0
}
set unclassified {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set found ""
  dict for {class rule} $classes {
    foreach {key pattern} $rule {
      if {($key eq "name" && [regexp $pattern $name]) || ($key eq "master" && [regexp $pattern [$master getName]]) ||
          ($key eq "block" && [$master isBlock])} {
        set found $class
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    lappend unclassified "$name ([$master getName])"
  } else {
    dict incr counts $found
  }
}

set placed 0
set lines {}
dict for {class count} $counts {
  set counted [expr {$class ni $unplaced}]
  if {$counted} {
    incr placed $count
  }
  lappend lines [format "%-36s %8d  %s" [dict get $labels $class] $count [expr {$counted ? "as placed" : "apart"}]]
}
lappend lines [format "%-36s %8d" "cells as placed" $placed]
set text [join $lines \n]
puts $text
if {[info exists ::env(OUT)]} {
  set channel [open $::env(OUT) w]
  puts $channel $text
  close $channel
}

set failures {}
if {[llength $unclassified]} {
  lappend failures "[llength $unclassified] cells in no class: [lrange $unclassified 0 9]"
}
if {[info exists ::env(PLACED_CELLS)] && $::env(PLACED_CELLS) ne "" && $placed != $::env(PLACED_CELLS)} {
  lappend failures "classes add to $placed cells as placed, sign-off counted $::env(PLACED_CELLS)"
}
foreach failure $failures {
  puts "cell_classes FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
if {[info exists ::env(PLACED_CELLS)] && $::env(PLACED_CELLS) ne ""} {
  puts "cell_classes pass: $placed cells as placed, as sign-off counted"
} else {
  puts "cell_classes pass: $placed cells as placed, no sign-off count given"
}
