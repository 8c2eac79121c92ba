source flow/settings.tcl
set stage route
set out $build_dir/$stage
file mkdir $out

read_corner_libraries
read_db $build_dir/cts/$top.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_corner_rc
set_dont_use $dont_use_cells

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
global_route -congestion_report_file $out/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners $out/global_route.rpt "constraints $func_sdc, global route parasitics"

# SRAM CLOCK PINS
# On the global routes the FIFO read clocks arrive up to 0.2 ns earlier than the placement
# estimate of the clock-tree stage said. The SRAM clock pins are balanced again here, and each
# new delay cell is legalized and routed before the next measurement.
global_route -start_incremental
balance_sram_clocks {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_tree $out/clocks_global.rpt

# ANTENNAS
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $out/antenna_global.rpt

# REPAIR AT GLOBAL ROUTE
# Only where the global routes miss a margin, because each round reroutes the touched nets.
# The last gasp of setup repair is left out, because it moves clock arrivals and the tree must
# keep its skew.
estimate_parasitics -global_routing
set misses [corner_misses]
if {[llength $misses]} {
  global_route -start_incremental
  if {"max" in $misses} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_last_gasp
  }
  if {"min" in $misses} {
    repair_hold
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corners $out/global_route_repaired.rpt "constraints $func_sdc, global route parasitics after repair"
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer \
  -output_drc $out/drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
connect_supplies
check_placement -verbose

write_db $out/$top.odb
write_def $out/$top.def

# REPORTS
# Extraction comes after the database is written, because it drops the router's patches.
check_antennas -report_file $out/antenna.rpt
read_corner_parasitics $out
report_corners $out/timing.rpt "constraints $func_sdc, extracted parasitics"
report_clock_tree $out/clocks.rpt
report_design_area > $out/area.rpt
