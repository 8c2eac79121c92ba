source flow/settings.tcl
set stage floorplan
set out $build_dir/$stage
file mkdir $out

# LIBRARIES AND NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [concat $cell_libs $macro_libs] { read_liberty $lib }
read_verilog $netlist
link_design $top

# DIE SIZE
# Cells and macros are to fill the target share of the core, with the die twice as wide as it
# is tall. The margins come off the die, so the die height h solves
# (aspect * h - 2 mx)(h - 2 my) = core area.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]

if {[llength $frozen_die]} {
  lassign $frozen_die die_width die_height
} else {
  set a $die_aspect
  set b [expr {-2.0 * ($a * $core_margin_y + $core_margin_x)}]
  set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set rows [expr {round(($die_height - 2 * $core_margin_y) / $row_height)}]
  set die_height [expr {$rows * $row_height + 2 * $core_margin_y}]
  set sites [expr {round(($a * $die_height - 2 * $core_margin_x) / $site_width)}]
  set die_width [expr {$sites * $site_width + 2 * $core_margin_x}]
}
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 share one grid in step with the cells' sites and rows, which the router
# reaches far faster than the platform's own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $route_pitch_x -y_offset 0 -y_pitch $route_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $signal_layers

# REPORT
set core_area [expr {$core_width * $core_height}]
set report [open $out/floorplan.rpt w]
puts $report [format "die_um            %.2f x %.2f" $die_width $die_height]
puts $report [format "core_um           %.2f x %.2f" $core_width $core_height]
puts $report [format "cell_area_um2     %.1f" $cell_area]
puts $report [format "macro_area_um2    %.1f" $macro_area]
puts $report [format "core_area_um2     %.1f" $core_area]
puts $report [format "utilization_pct   %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "instances         %d" [llength [$block getInsts]]]
close $report
puts [read [open $out/floorplan.rpt]]

write_db $out/$top.odb
write_def $out/$top.def
