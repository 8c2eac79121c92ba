source flow/settings.tcl
set def_file $::env(ROI_PICTURE_DEF)
set nets_file $::env(ROI_PICTURE_NETS)
set picture $::env(ROI_PICTURE_FILE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]

# NETS OF THE FIX
# Tie nets of the spares taken are left out: they only lost pins.
set file [open $nets_file]
set names [split [string trim [read $file]] \n]
close $file
set drawn 0
foreach name $names {
  if {[regexp "^${spare_prefix}\\d+_tie\\d+$" $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name of $nets_file is not in $def_file" }
  gui::highlight_net $name [expr {[string match eco_* $name] || [string match ${spare_prefix}*_one $name] ? 0 : 1}]
  incr drawn
}

puts "eco picture: $drawn nets"

# DISPLAY
# Only the macros' outlines and the fix's nets are drawn: the nets that the fix made in green,
# the nets of the layout that it joins or leaves in yellow.
gui::set_display_controls {Instances/StdCells/*} visible false
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Misc/Instances/*} visible false
gui::set_display_controls {Blockages/*} visible false
gui::set_display_controls {Shape Types/Routing/*} visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}

set dbu [$block getDefUnits]
set margin 100.0
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu) - $margin}]
set right [expr {[$die xMax] / double($dbu) + $margin}]
set top [expr {[$die yMax] / double($dbu) + $margin}]
set scale [expr {($right - $left) / 900.0}]
set legend_top [expr {[$die yMin] / double($dbu) - $margin}]
foreach {row color text} {0 #00ff00 "nets that the fix made" 1 #ffff00 "nets of release 2.2 that the fix joins or leaves"} {
  set x [expr {$left + 15 * $scale}]
  set y [expr {$legend_top - $row * 22 * $scale}]
  add_label -position [list $x $y] -anchor {left center} -color $color -size 14 "\u25a0"
  add_label -position [list [expr {$x + 20 * $scale}] $y] -anchor {left center} -color white -size 14 $text
}
set bottom [expr {$legend_top - 2 * 22 * $scale}]
file delete $picture
save_image -width 900 -area [list $left $bottom $right $top] $picture
if {![file exists $picture]} {
  error "no picture written to $picture"
}
