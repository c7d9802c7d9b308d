# Edits on the cluster's repaired and routed layout, each for a miss that sign-off found on the layout before them
# (run signoff-cluster-3). Repair rounds over the whole top move thousands of cells and end tens of ps apart from run
# to run, so these edits touch only the nets and cells that each names.

# 1. Slew. The ECO's repairs leave the kit's limit of 0.32 ns broken on the test_mode net, whose case analysis keeps
# repair off it (0.86 ns at the tiles), and on a few long nets (up to 0.36 ns). The test_mode net alone is given to
# slew repair, with every other net held meanwhile: that repair buffers with slow cells, which costs nothing on a net
# held constant in every functional mode, but put 75 ps onto a long operand net in a trial. The other nets with a pin
# over 85% of the limit get the strongest buffer of their driver's threshold flavour in place of a weaker one, and
# those whose wire is too long for it are split by repair with the two strongest SLVT buffers alone.
proc slew_nets {threshold} {
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $threshold} {
      foreach net [get_nets -quiet -of_objects $pin] {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return [lsort [dict keys $nets]]
}

# slew repair of the named nets alone, with the buffers that it may use narrowed to the given ones
proc repair_held_nets {names buffers} {
  set held [lmap net [get_nets *] { if {[get_full_name $net] in $names} continue; set net }]
  set_dont_touch $held
  if {[llength $buffers]} {
    set_dont_use [get_lib_cells {BUF* HB* INV*}]
    unset_dont_use [get_lib_cells $buffers]
  }
  repair_design -case_ports
  if {[llength $buffers]} {
    unset_dont_use [get_lib_cells {BUF* HB* INV*}]
    set_dont_use $::dont_use_cells
  }
  unset_dont_touch $held
}

set slew_threshold 272
set nets [slew_nets $slew_threshold]
puts "eco patch: [llength $nets] nets with a slew over $slew_threshold ps: $nets"
if {"test_mode" in $nets} {
  repair_held_nets test_mode {}
}
foreach name $nets {
  if {$name eq "test_mode"} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco patch: net $name has no single driving cell pin"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    puts "eco patch: net $name is driven by $master, left as it is"
    continue
  }
  replace_cell $cell BUFx16f_ASAP7_75t_$flavour
  puts "eco patch: [get_full_name $cell] on net $name from $master to BUFx16f_ASAP7_75t_$flavour"
}
# where the wire itself is too long for the strongest driver, repair splits it with strong buffers alone
set nets [slew_nets $slew_threshold]
puts "eco patch: nets with a slew over $slew_threshold ps after resizing: $nets"
if {[llength $nets]} {
  repair_held_nets $nets {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
}
puts "eco patch: nets with a slew over $slew_threshold ps after the edits: [slew_nets $slew_threshold]"

# 2. Setup on the operand port. Hold repair pads the paths from op_data into the distributor's entries, and the late
# end of the same window then misses setup at SS by up to 3.4 ps. Where a hold buffer stands on a path short of the
# ECO's setup margin while hold has more than the floor in hand, it is taken out, the worst path first, and the slacks
# are read again. A BUFx2 holds about 12 ps at FF, so the floor of 27 ps keeps the hold margin of 15 ps.
proc trade_hold_buffers {setup_margin hold_floor} {
  set removed 0
  set tried {}
  while {1} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![regexp {^hold[0-9]+$} $name] || ![string match BUF* [[$inst getMaster] getName]] || [dict exists $tried $name]} {
        continue
      }
      set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {$setup ne "" && $hold ne "" && $setup < $setup_margin && $hold > $hold_floor} {
        lappend candidates [list $setup $name]
      }
    }
    if {![llength $candidates]} {
      break
    }
    set name [lindex [lsort -real -index 0 $candidates] 0 1]
    dict set tried $name 1
    remove_buffers [list $name]
    if {[[ord::get_db_block] findInst $name] == "NULL"} {
      incr removed
    }
  }
  puts "eco patch: $removed hold buffers taken out of paths short of setup"
}
trade_hold_buffers $eco_setup_margin 27

# 3. Setup on the far tiles' operand rooms. The room from the far tiles reaches the distributor's pending flags over
# about 450 um of repeaters and then four levels of logic, and sign-off read it 3.3 ps short at SS where the flow's
# own extraction gave about +6 ps (a trial of this patch without this step). Sizing there moved neighbours, and the
# wires routed again cost 17 ps elsewhere (a second trial), so those paths get threshold swaps alone, which keep each
# cell's footprint and pins and so route nothing again, aimed at a wider margin than the ECO's.
set patch_setup_margin 30
repair_timing -setup -setup_margin $patch_setup_margin -sequence vt_swap -skip_cell_moves -skip_pin_swap

# The layout tool's own extraction put the clock at the far tiles about 16 ps earlier than sign-off's (this patch's trials),
# and the room path is SLVT throughout after the swaps above. The registers that capture the nearest misses take their
# SLVT twin, whose setup time is shorter, with the same footprint and pins.
set capture_slack_limit 20
set swapped 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack >= $capture_slack_limit} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    continue
  }
  if {[get_lib_cells -quiet ${stem}SL] eq ""} {
    continue
  }
  replace_cell $cell ${stem}SL
  incr swapped
}
puts "eco patch: $swapped registers with setup slack under $capture_slack_limit ps swapped to SLVT"

# 4. Hold in shift mode. scan_in reaches the first flops of the top's own chains at the scan clock's mean arrival,
# while those flops are clocked up to 100 ps later: sign-off found hold 80.5 ps short at SS and 34.4 ps at FF, and
# flat timing 112.6 and 47.5 ps (run flat-timing-1). The functional constraints time no hold on the scan ports, so a
# string of buffers goes in front of each such first flop. A BUFx2 adds about 26 ps at SS and 11.5 ps at FF, so six
# give about 156 and 69 ps, against a shift-mode setup slack of over 7 ns.
set scan_hold_buffers 6
set top_first_flops 0
for {set bit [expr {$tiles * $tile_chains}]} {$bit < $tiles * $tile_chains + $top_chains} {incr bit} {
  set pins {}
  set nets [get_nets -of_objects [get_ports "scan_in\[$bit\]"]]
  while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $pin lib_pin_name] == "SI"} {
        lappend pins $pin
      }
    }
    set nets $next
  }
  if {[llength $pins] != 1} {
    error "eco patch: scan_in\[$bit\] reaches [llength $pins] scan inputs, not one"
  }
  incr top_first_flops
  for {set i 0} {$i < $scan_hold_buffers} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -buffer_name scan_hold -net_name scan_hold
  }
}
if {$top_first_flops != $top_chains} {
  error "eco patch: found $top_first_flops first flops of the top's chains, not $top_chains"
}
set_dont_touch [get_cells scan_hold*]

# 5. Hold in shift mode through the reset bypass. In test mode each reset port reaches the logic through the reset
# synchronizer's bypass, and flat timing found the path from axi_rst_n into u_axi.axil_awready 13.1 ps short of hold at
# SS in shift mode (run flat-timing-2), where the port reference is taken over the tiles' registers too. Functional
# mode holds test_mode at 0 and never times the bypass, and shift mode has a 10 ns period, so two buffers go in front
# of the bypass's own inputs (the port's loads other than the synchronizer's first stage), about 52 ps at SS.
set bypass_inputs 0
foreach port {rst_n axi_rst_n} {
  set pins {}
  set nets [get_nets -of_objects [get_ports $port]]
  while {[llength $nets]} {
    set next {}
    foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {![regexp {_reset_sync\.stage} [get_full_name $cell]]} {
        lappend pins $load
      }
    }
    set nets $next
  }
  if {![llength $pins]} {
    error "eco patch: $port reaches no bypass input"
  }
  # insert_buffer takes the loads of one net at a time
  set groups [dict create]
  foreach load $pins {
    dict lappend groups [get_full_name [get_nets -of_objects $load]] $load
  }
  foreach loads [dict values $groups] {
    for {set i 0} {$i < 2} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name bypass_hold -net_name bypass_hold
    }
  }
  incr bypass_inputs [llength $pins]
}
puts "eco patch: $bypass_inputs reset bypass inputs behind two buffers"
set_dont_touch [get_cells bypass_hold*]

# 6. Threshold share and hold after the edits. The swaps above may take SLVT past the flow's own bound, which the
# specification's 25% sits above, and the removed hold buffers and faster cells may leave hold short of the flow's
# margin. SLVT cells with slack to spare go back to LVT, and hold is repaired where it is short, without taking any
# path below the ECO's setup margin.
limit_slvt_share $slvt_share_target 10.0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $eco_setup_margin

# 7. Setup on the far tiles' rooms once more, on the routed wires of the edits above. After them the room from u_tile7
# reached the distributor's pending flags 0.2 ps short in the flow's view and 3.7 ps short in sign-off's (run
# signoff-cluster-8-se, on the layout of this patch without steps 5 and 7). Their paths are SLVT throughout, and
# taking each x1 gate on them to x2 loaded the long wire's repeaters and lost 19 ps (trial patch-trial-1, on the
# layout of cluster-route-19). A repair aimed at 8 ps on the few endpoints short of it resized 16 cells there, most
# of them down, and gave +7.5 ps without moving any other cell (patch-trial-2); but made before the edits above were
# routed, it was lost in their routing (run signoff-cluster-9-se, -3.7 ps). So the edits so far are routed and extracted here, and the repair is timed on
# their wires; the step's caller then routes again only the nets of the cells that the repair changes.
# The repair now reads sign-off's extraction, so it aims at the ECO's own setup margin.
detailed_placement
set routed_now [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set now [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] == $now} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set routed_now [$net getName] $net
    }
  }
}
puts "eco patch: [dict size $routed_now] nets of the edits routed before the last repair"
foreach net [dict values $routed_now] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(RESULTS_DIR)/eco/drc.rpt
read_signoff_parasitics patch_routed

# the caller compares with this state from here on
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
