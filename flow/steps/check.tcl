source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set failures {}

read_libraries
read_def $::env(RESULTS_DIR)/$stage/$stage.def

# every pattern that the constraints give must match an object
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query flow_$query
  proc $query {args} [string map [list QUERY $query] {
    set options [lrange $args 0 end-1]
    if {[lsearch -exact $args -quiet] < 0 && [lsearch -exact $args -of_objects] < 0} {
      foreach pattern [lindex $args end] {
        if {[llength [flow_QUERY -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return [flow_QUERY {*}$args]
  }]
}
if {$stage != "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ""
  rename flow_$query $query
}
foreach item $unmatched {
  lappend failures "constraint matches nothing: $item"
}
if {$stage != "place"} {
  set_propagated_clock [all_clocks]
}
set_layer_parasitics
if {$stage == "route" || $stage == "eco"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage/$stage.spef
  }
} else {
  estimate_parasitics -placement
}

# Endpoints without a clock or a path constraint. An input port that no logic reads (the unused
# AXI address and data bits) is counted too once port delays follow the tree, and is passed.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock }
puts $setup_report
set unread_inputs {}
foreach port [all_inputs] {
  set net [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$net != "NULL" && ([$net getNet] == "NULL" || [llength [[$net getNet] getITerms]] == 0)} {
    lappend unread_inputs [get_full_name $port]
  }
}
set listing none
foreach line [split $setup_report \n] {
  if {[string trim $line] == ""} {
    continue
  }
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    set listing endpoints
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $listing != "none"} {
    if {$listing == "endpoints" && [lsearch -exact $unread_inputs $name] < 0} {
      lappend failures "unconstrained endpoint $name"
    }
  } elseif {[regexp {^Warning: } $line]} {
    lappend failures "check_setup: $line"
    set listing other
  } else {
    lappend failures "check_setup, not understood: $line"
    set listing none
  }
}
if {[llength $unread_inputs] > 0} {
  puts "check: [llength $unread_inputs] input ports read by nothing"
}

# supply pins of every cell and block on their nets
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins unconnected"
}

# signal nets without wires, once the design is routed
if {$stage == "route" || $stage == "eco"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] == "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    lappend failures "$unrouted nets unrouted"
  }
}

# negative slack fails unless the pending list names it
set pending {}
if {[file exists $::env(PENDING)]} {
  set channel [open $::env(PENDING)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}

# hold counts once the clock tree exists
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set checked [list setup $setup]
if {$stage != "place"} {
  lappend checked hold $hold
}
foreach {kind slack} $checked {
  set key "$::env(DESIGN_NAME)_flow_$kind"
  if {$slack < 0 && [lsearch -exact $pending $key] < 0} {
    lappend failures "$kind slack [format %.1f $slack] ps, not listed as $key"
  }
}

# the router's own violations, once the design is routed
if {$stage == "route" || $stage == "eco"} {
  set report $::env(RESULTS_DIR)/$stage/drc.rpt
  if {![file exists $report]} {
    lappend failures "no router violation report $report"
  } else {
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    set key "$::env(DESIGN_NAME)_flow_drc"
    if {$violations > 0 && [lsearch -exact $pending $key] < 0} {
      lappend failures "$violations router violations, not listed as $key"
    }
    puts "check: $stage router violations $violations"
  }
}

puts "check: $stage setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
foreach failure [lrange $failures 0 19] {
  puts "check: FAIL $failure"
}
if {[llength $failures] > 20} {
  puts "check: FAIL and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check: pass"
