proc give_up {text} {
  puts "slvt_share FAIL $text"
  exit 1
}

if {![info exists ::env(DESIGN)] || ![file isfile $::env(DESIGN)]} {
  give_up "DESIGN must name a DEF, an OpenROAD database or a Verilog netlist"
}
set design_file $::env(DESIGN)
if {![info exists ::env(PLATFORM_DIR)]} {
  give_up "PLATFORM_DIR must name the kit's platform folder"
}
set platform $::env(PLATFORM_DIR)

# the specification's ceiling at each level
set limit 25.0

# cells are told apart by their masters, so no Liberty is read
suppress_message ORD 2011

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {[info exists ::env(TILE_LEF)]} {
  lappend lefs $::env(TILE_LEF)
}

if {[file extension $design_file] eq ".odb"} {
  if {[catch {read_db $design_file} message]} {
    give_up "cannot read $design_file: $message"
  }
} else {
  foreach lef $lefs {
    if {![file isfile $lef] || [catch {read_lef $lef} message]} {
      give_up "cannot read $lef"
    }
  }
  if {[file extension $design_file] eq ".def"} {
    if {[catch {read_def $design_file} message]} {
      give_up "cannot read $design_file: $message"
    }
  } else {
    set top ""
    if {[info exists ::env(TOP)]} {
      set top $::env(TOP)
    } else {
      set stream [open $design_file]
      regexp {module\s+(\S+)} [read $stream 65536] -> top
      close $stream
    }
    if {[catch {read_verilog $design_file} message] || [catch {link_design $top} message]} {
      give_up "cannot link $design_file as $top: $message"
    }
  }
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$design_file holds no design"
}

# standard cells only: fillers, decaps, taps and hardened blocks are left out
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  switch -regexp -- [$master getName] {
    {_SL$} { dict incr counts SLVT }
    {_L$} { dict incr counts LVT }
    {_R$} { dict incr counts RVT }
    default { dict incr counts other }
  }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  give_up "no standard cells in $design_file"
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]

puts "design [$block getName]"
puts "cells $cells"
dict for {flavor count} $counts {
  puts "cells_[string tolower $flavor] $count"
}
puts [format "slvt_share_pct %.2f" $share]
puts "slvt_share_limit_pct $limit"

if {$share > $limit} {
  puts "slvt_share FAIL [$block getName] [format %.2f $share]% SLVT, limit $limit%"
  exit 1
}
puts "slvt_share pass"
