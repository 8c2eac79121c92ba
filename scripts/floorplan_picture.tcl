source flow/settings.tcl
set def_file [expr {[info exists ::env(ROI_PICTURE_DEF)] ? $::env(ROI_PICTURE_DEF) : "$build_dir/final/$top.def"}]
set picture [expr {[info exists ::env(ROI_PICTURE_FILE)] ? $::env(ROI_PICTURE_FILE) : "$build_dir/final/${top}_floorplan.png"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]

# UNITS
# Name patterns, highlight group and legend text, in the order of the legend. The GUI has eight
# highlight groups, so the clock tree and the repair, hold and port buffers keep the plain cell
# colour. Similar colours (0 and 5, 3 and 6) go to units that lie apart.
set units {
  lane_rx       {g_lane*u_lane_rx*}           0 "lane receivers"
  hit_sorter    {u_hit_sorter*}               3 "hit_sorter"
  hit_match     {u_hit_match*}                1 "hit_match"
  roi_merge     {u_roi_merge*}                4 "roi_merge"
  frame_rebuild {u_frame_rebuild*}            7 "frame_rebuild"
  reassembly    {u_reassembly*}               2 "reassembly"
  track         {u_track_in* u_track_extrap*} 5 "track_in, track_extrap"
  bypass        {u_bypass_pipe*}              6 "bypass"
}
set group_colors {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff} ;# as the GUI draws groups 0 to 7
foreach {unit patterns group text} $units {
  dict set unit_groups $unit $group
}

proc unit_of {name} {
  foreach {unit patterns group text} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $unit }
    }
  }
  return {}
}

proc unit_color {unit} {
  return [lindex $::group_colors [dict get $::unit_groups $unit]]
}

# CELLS BY NAME
# Registers and macros keep their RTL path. Synthesis names the gates _<n>_, and the flow's own
# cells carry the prefix of their step.
array set owner {}
array set uncoloured {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ni {CORE BLOCK}} continue
  set name [$inst getName]
  set unit [unit_of $name]
  if {$unit ne ""} {
    set owner($name) $unit
  }
  if {$type eq "BLOCK" || ($unit eq "" && ![regexp {^_\d+_$} $name])} {
    set uncoloured($name) 1
  }
}
set named [array size owner]

# CELLS BY CONNECTION
# A cell without a unit in its name takes the unit that most of its neighbours on signal nets
# already have, sweep by sweep until none is added. Clock and scan pins are left out because
# their nets cross the units. Buffers pass a unit on but are not coloured.
set skipped_pins {CLK GCLK SCD SCE}
array set neighbours {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set members {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in $skipped_pins} continue
    lappend members [[$iterm getInst] getName]
  }
  foreach member $members {
    lappend neighbours($member) {*}$members
  }
}

set open {}
foreach name [array names neighbours] {
  if {![info exists owner($name)]} { lappend open $name }
}
set sweeps 0
while {[llength $open]} {
  set found {}
  set still_open {}
  foreach name $open {
    set votes {}
    foreach other $neighbours($name) {
      if {[info exists owner($other)]} { dict incr votes $owner($other) }
    }
    if {[dict size $votes]} {
      lappend found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend still_open $name
    }
  }
  if {![llength $found]} break
  array set owner $found
  set open $still_open
  incr sweeps
}
puts "units: $named cells by name, [expr {[array size owner] - $named}] by connection in $sweeps sweeps,\
  [llength $open] connected cells without a unit"

# HIGHLIGHTS
foreach {name unit} [array get owner] {
  if {![info exists uncoloured($name)]} {
    gui::highlight_inst $name [dict get $unit_groups $unit]
  }
}

# DISPLAY
# Pins are drawn only on visible layers and for visible nets, so the pin layers and signal nets
# stay on while every signal wire is hidden. Of the supply grid only the TopMetal1 straps are
# drawn, dimmed, and the layers of the rails and the SRAM straps are hidden.
gui::set_display_controls {Shape Types/Routing/*} visible false
foreach layer {Metal1 Metal4 Metal5 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls {Layers/TopMetal1} color #383838
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Misc/Instances/*} visible false
gui::set_display_controls {Blockages/*} visible false

# MACRO LABELS
set macro_labels {lane_rx "lane %s FIFO" roi_merge "ROI bank %s" reassembly "event bank %s"}
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set unit [unit_of $name]
  if {![dict exists $macro_labels $unit] || ![regexp {(?:g_lane\\?\[|u_bank)(\d)} $name -> index]} {
    error "macro $name belongs to no known unit"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  add_label -position [list $x $y] -color [unit_color $unit] -size 15 [format [dict get $macro_labels $unit] $index]
}

# LEGEND
# The units in three columns under the die, and the grey entry on a row of its own because its
# text is longer than a column. Label positions are in microns, so pixel steps are scaled.
set width 900
set margin 100.0
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu) - $margin}]
set right [expr {[$die xMax] / double($dbu) + $margin}]
set top [expr {[$die yMax] / double($dbu) + $margin}]
set scale [expr {($right - $left) / $width}]
set legend_top [expr {[$die yMin] / double($dbu) - $margin}]

proc legend_entry {column row color text} {
  set x [expr {$::left + (15 + $column * 300) * $::scale}]
  set y [expr {$::legend_top - $row * 22 * $::scale}]
  add_label -position [list $x $y] -anchor {left center} -color $color -size 14 "\u25a0"
  add_label -position [list [expr {$x + 20 * $::scale}] $y] -anchor {left center} -color white -size 14 $text
}

set index 0
foreach {unit patterns group text} $units {
  legend_entry [expr {$index % 3}] [expr {$index / 3}] [unit_color $unit] $text
  incr index
}
set row [expr {($index + 2) / 3}]
legend_entry 0 $row #808080 "clock tree, repair buffers, spares"
set bottom [expr {$legend_top - ($row + 1) * 22 * $scale}]

# IMAGE
# A failed write is only a warning, so the file is checked.
file delete $picture
save_image -width $width -area [list $left $bottom $right $top] $picture
if {![file exists $picture]} {
  error "no picture written to $picture"
}
