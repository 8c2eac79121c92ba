source flow/settings.tcl
set stage eco
set out $build_dir/$stage
file mkdir $out

read_corner_libraries
read_db $build_dir/route/$top.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_corner_rc
set_dont_use $dont_use_cells
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_layers -clock $clock_trunk_layers

# TIMING BEFORE
read_corner_parasitics $out
report_corners $out/before.rpt "constraints $func_sdc, extracted parasitics of the routed database"

proc corner_misses {} {
  set misses {}
  foreach corner [dict keys $::corner_libs] {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      if {[sta::worst_slack_scene $scene $side] < 0} {
        lappend misses $corner $side
      }
    }
  }
  return $misses
}

set misses [corner_misses]
set report [open $out/eco.rpt w]
puts $report "misses before: [expr {[llength $misses] ? $misses : "none"}]"
close $report

# REPAIR
# Each repair runs only where its side misses, so a clean side gets no new padding. Hold goes
# first, because setup repair may size the hold buffers but adds no delay. Cells that
# kept their master are then locked around legalization, so only new and resized cells move
# and the incremental route takes only the nets whose pins changed.
if {[llength $misses]} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  if {"min" in $misses} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {"max" in $misses} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_last_gasp
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer \
    -output_drc $out/drc.rpt -verbose 1

  filler_placement $fill_cells
  connect_supplies
  check_placement -verbose
}

write_db $out/$top.odb
write_def $out/$top.def

# TIMING AFTER
if {[llength $misses]} {
  read_corner_parasitics $out
}
report_corners $out/after.rpt "constraints $func_sdc, extracted parasitics after the ECO"
set report [open $out/eco.rpt a]
set left [corner_misses]
puts $report "misses after: [expr {[llength $left] ? $left : "none"}]"
close $report
puts [read [open $out/eco.rpt]]
