proc give_up {text} {
  puts "slvt_headroom FAIL $text"
  exit 1
}

if {![info exists ::env(PLATFORM_DIR)]} {
  give_up "PLATFORM_DIR is not set"
}
foreach name {DEF SPEF SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    give_up "$name must name an existing file"
  }
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib thresholds.tcl]

# the tile's final layout at the slow corner, with sign-off's extraction and all three threshold flavors
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  set folder $platform/lib/NLDM
  read_liberty $folder/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $folder/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $folder/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $folder/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set cells 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![is_logic_master $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    set cell [get_cells [$inst getName]]
    lappend candidates [list [worst_pin_slack $cell] $cell [$master getName]]
  }
}
set slvt [llength $candidates]
puts "before: $cells cells, $slvt SLVT, share [format %.2f [expr {100.0 * $slvt / $cells}]]%,\
 setup WNS [format %.1f [sta::worst_slack -max]] ps"

# With TARGET, the flow's own procedure, as the ECO runs it with that share: each swap must leave 10 ps on the cell's pins.
if {[info exists ::env(TARGET)]} {
  limit_slvt_share $::env(TARGET) 10.0
  puts "after: target $::env(TARGET)%, setup WNS [format %.1f [sta::worst_slack -max]] ps"
  report_checks -path_delay max -format end -group_path_count 3
  puts "slvt_headroom done"
  exit 0
}

# Otherwise the SLVT cells go to LVT in steps of STEP, the most slack first, with no check on each cell, and the worst
# setup slack is read after each step.
set ordered [lsort -real -decreasing -index 0 $candidates]
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : 1000}]
set done 0
while {$done < [llength $ordered]} {
  foreach candidate [lrange $ordered $done [expr {$done + $step - 1}]] {
    lassign $candidate slack cell master
    replace_cell $cell [string range $master 0 end-3]_L
  }
  set done [expr {min($done + $step, [llength $ordered])}]
  set wns [sta::worst_slack -max]
  puts "step: $done swapped, share [format %.2f [expr {100.0 * ($slvt - $done) / $cells}]]%, setup WNS [format %.1f $wns] ps"
  if {$wns < 0} {
    break
  }
}
puts "slvt_headroom done"
