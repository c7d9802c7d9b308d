proc give_up {text} {
  puts "buffer_sources FAIL $text"
  exit 1
}

foreach name {DEF PLATFORM_DIR OUT} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
if {![file isfile $::env(DEF)]} {
  give_up "no layout $::env(DEF)"
}

# buffers are told apart by their names and traced by their connections, so no Liberty is read
suppress_message ORD 2011
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {[info exists ::env(TILE_LEF)]} {
  read_lef $::env(TILE_LEF)
}
read_def $::env(DEF)
set block [ord::get_db_block]

set classes {
  hold {^hold[0-9]+$}
  setup {^(rebuffer|split|gain)[0-9]+$}
  port {^(input|output|port_buffer)[0-9]+$}
  electrical {^(load_slew|max_length|fanout|max_cap)[0-9]+$}
}

proc class_of {name} {
  dict for {class pattern} $::classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# the first cell or port ahead of a buffer chain that is not itself a buffer
proc source_of {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net == "NULL"} {
      return "unconnected"
    }
    foreach port [$net getBTerms] {
      return "port [regsub {\[[0-9]+\]$} [$port getName] {}]"
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    if {![is_buffer $driver]} {
      return [unit_of $driver]
    }
    set inst $driver
  }
  return "loop"
}

# every cell and port at the far end of the buffer tree that a buffer drives
proc sinks_of {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set next {}
    foreach cell $queue {
      set net [[$cell findITerm Y] getNet]
      if {$net == "NULL"} {
        continue
      }
      foreach port [$net getBTerms] {
        dict set found "port [regsub {\[[0-9]+\]$} [$port getName] {}]" 1
      }
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set load [$term getInst]
        if {[is_buffer $load]} {
          lappend next $load
        } else {
          dict set found [unit_of $load] 1
        }
      }
    }
    set queue $next
  }
  return [lsort [dict keys $found]]
}

# a tile, a unit of the top by its instance prefix, or top logic
proc unit_of {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return tile
  }
  set unit top
  regexp {^(u_[a-z_]+)[.\\]} $name -> unit
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return "$unit register"
  }
  return "logic"
}

set counts [dict create]
foreach inst [$block getInsts] {
  set class [class_of [$inst getName]]
  if {$class eq "" || ![is_buffer $inst]} {
    continue
  }
  set key [list $class [source_of $inst] [join [sinks_of $inst] +]]
  dict incr counts $key
}

set out [open $::env(OUT) w]
puts $out "class\tsource\tsinks\tbuffers"
dict for {key count} $counts {
  puts $out [join [list {*}$key $count] \t]
}
close $out
puts "buffer_sources done"
