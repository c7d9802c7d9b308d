# the top's chains split by clock, so no chain crosses between the clk and axi_clk trees
set axi_flops {}
foreach register [all_registers -clock axi_clk -cells] {
  set inst [[ord::get_db_block] findInst [get_full_name $register]]
  if {$inst != "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend axi_flops $inst
  }
}
set core_flops {}
foreach flop [scan_flops] {
  if {[lsearch -exact $axi_flops $flop] < 0} {
    lappend core_flops $flop
  }
}
set first [expr {$tiles * $tile_chains}]
stitch_scan_chains $core_flops $first [expr {$top_chains - 1}] $scan_chain_limit
stitch_scan_chains $axi_flops [expr {$first + $top_chains - 1}] 1 $scan_chain_limit
