source [file join [file dirname [file dirname [file normalize [info script]]]] steps common.tcl]

read_libraries slow
read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]

# The level has no supply pins of its own, since the bumps land on its M9 straps. Each strap becomes a shape of its
# net's pin in this session only, so that the abstract offers the bumps exactly the metal that the grid was built with.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "abstract: no net $name"
  }
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setSigType $type
  $term setIoType INOUT
  set straps 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(SUPPLY_LAYER)} {
        continue
      }
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    error "abstract: $name has no straps on $::env(SUPPLY_LAYER)"
  }
  puts "abstract: $name pin of $straps straps on $::env(SUPPLY_LAYER)"
}

write_abstract_lef -bloat_occupied_layers $::env(OUT)
