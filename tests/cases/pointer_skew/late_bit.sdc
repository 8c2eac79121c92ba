source constraints/roi_engine_func.sdc

# Bit 3 of the lane 0 frame count leaves its flop 3 ns late
foreach cell [get_cells *frame_gray*] {
  if {[string match {g_lane\[0\].u_lane_rx.frame_gray\[3\]*} [get_full_name $cell]]} {
    set_assigned_delay -cell -from [get_pins -of_objects $cell -filter "direction == input && name == CLK"] \
      -to [get_pins -of_objects $cell -filter "direction == output"] 3.0
  }
}
