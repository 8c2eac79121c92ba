source flow/settings.tcl
set stage pdn
set out $build_dir/$stage
file mkdir $out

read_db $build_dir/scan_insert/$top.odb

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Metal1 rails reach the TopMetal1 straps through a via stack at every crossing. Metal5 is
# horizontal like the rails, so it carries no core straps and stays free for signals.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# SRAM GRID
# The SRAM supply pins are upright Metal4 bars at one end of each macro. Horizontal Metal5
# straps across the whole macro cross them and rise to the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -default -voltage_domains CORE -starts_with POWER \
  -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid sram_grid -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $sram_strap_layer $strap_layer]

pdngen -failed_via_report $out/failed_vias.rpt

# CHECKS
set faults 0
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -error_file $out/$net.grid.rpt} message]} {
    puts "power grid $net: $message"
    incr faults
  }
}

write_db $out/$top.odb
write_def $out/$top.def

if {$faults} {
  error "power grid check failed on $faults nets"
}
