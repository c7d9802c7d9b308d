add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps every 5.4 um keep the rail drop near 0.1 mV at 3 W/mm2, and M6 carries the pins for the cluster's M7
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# middle band for the cluster's state buses, grown until it holds enough free M6 tracks
lassign [die_box] x0 y0 x1 y1
set center [expr {($y0 + $y1) / 2.0}]
set half [expr {$band_free_tracks * [layer_pitch M6] / 2.0}]
while {[free_tracks M6 [expr {$center - $half}] [expr {$center + $half}]] < $band_free_tracks} {
  set half [expr {$half + [layer_pitch M6]}]
}
set band_low [expr {$center - $half}]
set band_high [expr {$center + $half}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M6] \
  [expr {round($x0 * $dbu)}] [expr {round($band_low * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($band_high * $dbu)}]
puts "floorplan: M6 band [format %.2f $band_low] to [format %.2f $band_high] um, [free_tracks M6 $band_low $band_high] free tracks"
