source flow/settings.tcl
set stage macros
set out $build_dir/$stage
file mkdir $out

read_db $build_dir/floorplan/$top.odb
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc snap {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# FIND MACROS
# Macros are found by master and instance path, and each stack takes its two by the index in
# the name, so a renamed or missing SRAM stops the run here.
set found {}
foreach stack $macro_stacks {
  lassign $stack name master pattern index_pattern indices
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match $pattern [$inst getName]]} continue
    if {![regexp -- $index_pattern [$inst getName] -> index]} continue
    if {$index in $indices} {
      dict set matches $index $inst
    }
  }
  foreach index $indices {
    if {![dict exists $matches $index]} {
      error "macro stack $name: no $master matching $pattern with index $index"
    }
  }
  dict set found $name $matches
}

# PLACE STACKS
# The lower macro of a stack is flipped (MX) and the upper one upright (R0), so both pin
# edges face the channel. Corners are snapped to sites and rows.
set placed {}
set stack_top {}
foreach stack $macro_stacks {
  lassign $stack name master pattern index_pattern indices corner channel use
  set lib_master [[ord::get_db] findMaster $master]
  set width [ord::dbu_to_microns [$lib_master getWidth]]
  set height [ord::dbu_to_microns [$lib_master getHeight]]
  set stack_height [expr {2 * $height + $channel}]

  switch $corner {
    south_west {
      set x $core_x0
      set y $core_y0
    }
    south_east {
      set x [snap [expr {$core_x1 - $width}] $site_width $core_x0]
      set y $core_y0
    }
    above_fifo_west {
      set x [snap [expr {$core_x0 + $west_corridor}] $site_width $core_x0]
      set y [snap [expr {[dict get $stack_top fifo_west] + $back_gap + $row_height - 1e-6}] $row_height $core_y0]
    }
    north_east {
      set x [snap [expr {$core_x1 - $east_corridor - $width}] $site_width $core_x0]
      set y [snap [expr {$core_y1 - $north_band - $stack_height}] $row_height $core_y0]
    }
    default {
      error "macro stack $name: unknown place $corner"
    }
  }
  set upper_y [snap [expr {$y + $height + $channel + $row_height - 1e-6}] $row_height $core_y0]

  lassign $indices lower upper
  set lower_inst [dict get $found $name $lower]
  set upper_inst [dict get $found $name $upper]
  place_macro -macro_name [$lower_inst getName] -location [list $x $y] -orientation MX -exact
  place_macro -macro_name [$upper_inst getName] -location [list $x $upper_y] -orientation R0 -exact
  foreach inst [list $lower_inst $upper_inst] {
    $inst setPlacementStatus FIRM
    lappend placed $inst
  }
  dict set stack_top $name [expr {$upper_y + $height}]

  if {$use eq "routing"} {
    set x_dbu [ord::microns_to_dbu $x]
    set blockage [odb::dbBlockage_create $block $x_dbu [ord::microns_to_dbu [expr {$y + $height}]] \
      [expr {$x_dbu + [$lib_master getWidth]}] [ord::microns_to_dbu $upper_y]]
    $blockage setSoft
  }
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages, which global placement leaves to the wires while legalization can still put
# repair and hold buffers there: in front of the mouth of each FIFO channel, where the lanes'
# write wires and clocks enter it, and in the corridor east of the event banks, which carries
# out_ready and the reassembly's wires past the banks. The placement review of trial c3 found
# the frame rebuild's cells in the south-east mouth and reassembly cells in the corridor, each
# under global-route overflow.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}
proc stack_boxes {name} {
  foreach stack $::macro_stacks {
    lassign $stack stack_name master pattern index_pattern indices
    if {$stack_name ne $name} continue
    return [lmap index $indices {
      set box [[dict get $::found $name $index] getBBox]
      lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
    }]
  }
}
foreach {name side} {fifo_west east fifo_east west} {
  lassign [stack_boxes $name] lower upper
  set y0 [lindex $lower 3]
  set y1 [lindex $upper 1]
  if {$side eq "east"} {
    soft_blockage [lindex $lower 2] $y0 [expr {[lindex $lower 2] + $mouth_keepout}] $y1
  } else {
    soft_blockage [expr {[lindex $lower 0] - $mouth_keepout}] $y0 [lindex $lower 0] $y1
  }
}
lassign [stack_boxes event_bank] lower upper
soft_blockage [expr {[lindex $lower 2] + $macro_halo}] [lindex $lower 1] $core_x1 [lindex $upper 3]

# REPORT
set report [open $out/macros.rpt w]
puts $report [format "%-40s %-32s %10s %10s %10s %10s %-6s %s" instance master x0 y0 x1 y1 orient pins]
foreach inst $placed {
  set box [$inst getBBox]
  set pins [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
  puts $report [format "%-40s %-32s %10.2f %10.2f %10.2f %10.2f %-6s %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient] $pins]
}
close $report
puts [read [open $out/macros.rpt]]

write_db $out/$top.odb
write_def $out/$top.def
