# CLOCKS
create_clock -name core_clk -period 8.333 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 20.0 [get_ports rx_clk$lane]
}

# MODE
# Scan shift off, as in the functional mode that the models were written in.
set_case_analysis 0 [get_ports scan_en]

# PORTS
# Every delay is zero at the clock pin of the block and no port has a driving cell, as in the
# session that wrote the models. The slack of a port then reads as its setup, hold or clock to
# output time against the clock pin.
set_load 0.010 [all_outputs]
set core_inputs [get_ports {rst trk_data* trk_valid out_ready byp_in*}]
set core_outputs [get_ports {trk_ready out_data* out_valid out_sof out_eof byp_out* flag_*}]
set_input_delay 0.0 -clock core_clk $core_inputs
set_output_delay 0.0 -clock core_clk $core_outputs
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list rx_data$lane* rx_frame$lane]]
  set_input_delay 0.0 -clock rx_clk$lane $lane_inputs
  set_input_delay 0.0 -clock rx_clk$lane -clock_fall -add_delay $lane_inputs
}
