# CLOCKS
# The tester drives every clock at 50 ns during shift.
set shift_period 50.0
set lanes {0 1 2 3}

create_clock -name core_clk -period $shift_period [get_ports core_clk]
foreach lane $lanes {
  create_clock -name rx_clk$lane -period $shift_period [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# In scan shift the scan muxes select the chain, the clock gates are forced open and the lane
# reset synchronizers are held off.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORTS
# Every port has a fifth of the shift period outside the block, counted on the clock of the
# registers that it meets.
source /opt/signoff/sdc.tcl
set budget [expr {0.2 * $shift_period}]
set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {rst trk_data* trk_valid out_ready byp_in* scan_en}]
set core_outputs [get_ports {trk_ready out_data* out_valid out_sof out_eof byp_out* flag_*}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

foreach lane $lanes {
  set lane_outside [at_mean_arrival rx_clk$lane]
  set lane_inputs [get_ports [list rx_data$lane* rx_frame$lane]]
  set_input_delay {*}$lane_outside -max $budget $lane_inputs
  set_input_delay {*}$lane_outside -min 0.0 $lane_inputs
}

# Chains 0 to 3 hold the flops of rx_clk0 to rx_clk3 and the other chains the core_clk flops.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 4} {
    set chain_clock [at_mean_arrival rx_clk$chain]
  } else {
    set chain_clock $core_outside
  }
  set_input_delay {*}$chain_clock -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# CLOCK DOMAIN CROSSINGS
# No chain mixes clocks, so the only paths between the core and a lane are the functional
# crossings, which the scan muxes do not select in shift. They keep the functional bounds.
foreach lane $lanes {
  # Into the core: the Gray frame count and reset acknowledgement synchronizers, 2 ns as in
  # the functional mode.
  set_max_delay 2.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # Synchronized crossing into the core, so hold between the two clocks has no meaning.
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]

  # Into the lane: the Gray release pointer synchronizer, 2 ns as in the functional mode.
  set_max_delay 2.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  # Synchronized crossing into the lane, so hold between the two clocks has no meaning.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
