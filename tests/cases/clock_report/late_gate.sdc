source constraints/roi_engine_func.sdc

# One clock gate passes the clock 1.5 ns late, so the registers behind it lag the rest of the tree
set gate [lindex [get_cells -filter "ref_name == sg13g2_slgcp_1" *] 0]
set_assigned_delay -cell -from [get_pins -of_objects $gate -filter "name == CLK"] \
  -to [get_pins -of_objects $gate -filter "name == GCLK"] 1.5
