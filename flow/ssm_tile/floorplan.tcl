set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core side from the synthesized area, scan flops, taps and placement repair
set cell_area 0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + [[$inst getMaster] getArea]}]
}
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set scan_area [scan_swap_area]
set placed_area [expr {($cell_area + $scan_area) * (1 + $placement_growth)}]

set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set side [expr {sqrt($placed_area / $utilization)}]
for {set step 0} {$step < 4} {incr step} {
  set taps [expr {($side / $row_height) * (2 + floor($side / $::env(TAPCELL_DISTANCE)))}]
  set side [expr {sqrt(($placed_area + $taps * $tap_area) / $utilization)}]
}

# The outline was fixed at RTL freeze from this estimate, as a whole number of row pairs so that the cluster can align
# it to its rows. The estimate is still printed, with the utilization that it gives in the fixed outline.
set margin $::env(CORE_MARGIN)
set estimate [expr {round(($side + 2 * $margin) / 0.54) * 0.54}]
set die $tile_outline
set core_side [expr {$die - 2 * $margin}]
set starting [expr {100.0 * $side * $side * $utilization / ($core_side * $core_side)}]
puts "floorplan: cells [format %.1f $cell_area] um2, scan swap [format %.1f $scan_area] um2, estimate [format %.2f $estimate] um,\
 die [format %.2f $die] um at [format %.1f $starting]% starting utilization"
if {$starting > 66.0} {
  error "floorplan: the fixed outline of $die um would start at [format %.1f $starting]% utilization"
}
initialize_floorplan -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$die - $margin}] [expr {$die - $margin}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# lane stripes run west to east, lane 0 at the south edge
set core_low $margin
set core_height [expr {$die - 2 * $margin}]
set stripe [expr {$core_height / $lanes}]
set middle [expr {$die / 2.0}]

# operands and the state handshake take the middle of the west edge
set west_middle [concat [ports_matching {state_in_(valid|grant)}] [ports_matching {op_.*}]]
lassign [place_pin_group $west_middle west $middle $::env(IO_PLACER_H) 3] middle_low middle_high

# token outputs and the state handshake take the middle of the east edge
set east_middle [concat [ports_matching {state_out_(valid|ready)}] [ports_matching {out_.*}]]
place_pin_group $east_middle east $middle $::env(IO_PLACER_H) 3

# state bits at their lane's stripe, kept clear of the middle group
proc lane_ports {pattern lane} {
  set ports {}
  foreach port [ports_matching $pattern] {
    set element [expr {[port_bit $port] / $::element_bits}]
    if {$element % $::lanes == $lane} {
      lappend ports $port
    }
  }
  return $ports
}
set pin_pitch [expr {3 * [layer_pitch $::env(IO_PLACER_H)]}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set center [expr {$core_low + ($lane + 0.5) * $stripe}]
  set span [expr {$element_bits * $pin_pitch / 2.0 + 1.0}]
  if {$center < $middle && $center + $span > $middle_low} {
    set center [expr {$middle_low - $span}]
  }
  if {$center > $middle && $center - $span < $middle_high} {
    set center [expr {$middle_high + $span}]
  }
  place_pin_group [lane_ports {state_in_data\[\d+\]} $lane] west $center $::env(IO_PLACER_H) 3
  place_pin_group [lane_ports {state_out_data\[\d+\]} $lane] east $center $::env(IO_PLACER_H) 3
}

# scan ports at the columns of their chains, the rest in the middle of the south edge
set core_width [expr {$die - 2 * $margin}]
set column [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set west_end [expr {$margin + ($chain + 0.25) * $column}]
  set east_end [expr {$margin + ($chain + 0.75) * $column}]
  place_pin_group [list "scan_in\[$chain\]"] south $west_end $::env(IO_PLACER_V) 1
  place_pin_group [list "scan_out\[$chain\]"] south $east_end $::env(IO_PLACER_V) 1
}
set south_middle [concat [ports_matching {rst_n|test_mode|scan_en|cfg_.*}] [ports_matching clk] [ports_matching {sts_.*}]]
place_pin_group $south_middle south $middle $::env(IO_PLACER_V) 4

set leftover [unplaced_ports]
if {[llength $leftover] > 0} {
  error "floorplan: ports without a side: $leftover"
}

tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
