source flow/settings.tcl
set stage pins
set out $build_dir/$stage
file mkdir $out

read_db $build_dir/macros/$top.odb
set block [ord::get_db_block]

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc ports {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    # bus bits in index order
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc macro_box {stack_name index} {
  foreach stack $::macro_stacks {
    lassign $stack name master pattern index_pattern
    if {$name ne $stack_name} continue
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]
          && [regexp -- $index_pattern [$inst getName] -> found] && $found == $index} {
        set box [$inst getBBox]
        return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
      }
    }
  }
  error "no macro $index in stack $stack_name"
}

proc edge_group {names edge from to} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
  set_io_pin_constraint -group -order -pin_names $names
}

# MACRO EDGES
set fifo_west_x1 [lindex [macro_box fifo_west 0] 2]
set fifo_east_x0 [lindex [macro_box fifo_east 2] 0]
set roi_top [lindex [macro_box roi_bank 1] 3]
set event_channel_y0 [lindex [macro_box event_bank 0] 3]
set event_channel_y1 [lindex [macro_box event_bank 1] 1]
set band_y0 [expr {$core_y1 - $north_band}]

# LANES
# Each lane's clock sits in the middle of its data and frame pins, so the capture flops see
# the same wire length from both.
set lane_from [dict create \
  0 [expr {$fifo_west_x1 + $lane_pin_offset}] \
  1 [expr {$fifo_west_x1 + $lane_pin_offset + $lane_pin_span}] \
  2 [expr {$fifo_east_x0 - $lane_pin_offset - 2 * $lane_pin_span}] \
  3 [expr {$fifo_east_x0 - $lane_pin_offset - $lane_pin_span}]]
foreach lane {0 1 2 3} {
  set data [ports "rx_data$lane\\\[*\\\]"]
  set names [concat [lrange $data 0 3] [ports rx_clk$lane] [lrange $data 4 end] [ports rx_frame$lane]]
  set from [dict get $lane_from $lane]
  edge_group $names bottom $from [expr {$from + $lane_pin_span}]
}

# WEST
# trk_ready is the reset gated onto the stream's ready, a path from port to port, so it sits at
# the top of the track pins, close to rst at the west end of the north edge.
edge_group [ports trk_valid {trk_data*}] left [expr {$roi_top + $macro_halo}] [expr {$band_y0 - 40}]
edge_group [ports trk_ready] left [expr {$band_y0 - 20}] [expr {$band_y0 - 10}]
edge_group [ports {byp_in*}] left $band_y0 $core_y1

# EAST
# out_ready reaches the flags through one gate each, so it sits at the top of the east edge
# below the bypass pins, close to the flags at the east end of the north edge.
edge_group [ports out_valid out_sof out_eof {out_data*}] right $event_channel_y0 $event_channel_y1
edge_group [ports out_ready] right [expr {$band_y0 - 20}] [expr {$band_y0 - 10}]
edge_group [ports {byp_out*}] right $band_y0 $core_y1

# NORTH
# The core clock enters at the middle of the north edge, where the chip's clock tree ends.
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] $die_height] \
  -force_to_die_boundary
set middle [expr {$die_width / 2}]
# rst sits at the west end, close to trk_ready, and the flags at the east end, close to
# out_ready, because each pair is joined by a path from port to port.
edge_group [ports rst] top 40 60
edge_group [ports {flag_*}] top [expr {$die_width - 120}] [expr {$die_width - 40}]
edge_group [ports scan_en {scan_in*} {scan_out*}] top [expr {$middle + 10}] [expr {$middle + 200}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

# FROZEN PINS
# A release that keeps an earlier abstract lists every pin's place in frozen_pins: the pin placer
# slides whole groups by a few tracks within their ranges when the netlist changes (up to 14 um
# for the output stream), so every pin returns to its listed place. Release 4.0 lists none.
if {$frozen_pins ne ""} {
  set file [open $frozen_pins]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
  close $file
}

# REPORT
set report [open $out/pins.rpt w]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
    puts $report [format "%-16s %-10s %10.2f %10.2f" [$bterm getName] $layer \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
close $report

write_db $out/$top.odb
write_def $out/$top.def
