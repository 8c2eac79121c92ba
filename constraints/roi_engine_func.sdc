# CLOCKS
set core_period 8.333
set lane_period 20.0
set lanes {0 1 2 3}

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane $lanes {
  create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift is off in the functional mode, so the scan muxes select functional data and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# LANES
# Each lane is source-synchronous with its forwarded clock and carries a byte on both edges.
# The byte captured on one edge is launched from the opposite edge, so each edge gets its
# own budget and the pair is timed against the clock pin.
foreach lane $lanes {
  set lane_inputs [get_ports [list rx_data$lane* rx_frame$lane]]
  set_input_delay -clock rx_clk$lane -max 7.5 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 2.5 $lane_inputs
  set_input_delay -clock rx_clk$lane -clock_fall -max 7.5 -add_delay $lane_inputs
  set_input_delay -clock rx_clk$lane -clock_fall -min 2.5 -add_delay $lane_inputs
}

# CORE INTERFACES
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# track and configuration stream, west
set_input_delay {*}$core_outside -max 4.3 [get_ports {trk_data* trk_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {trk_data* trk_valid}]
set_output_delay {*}$core_outside -max 4.3 [get_ports trk_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports trk_ready]

# reduced output stream, east
set_input_delay {*}$core_outside -max 3.9 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 3.9 [get_ports {out_data* out_valid out_sof out_eof}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {out_data* out_valid out_sof out_eof}]

# reset and flags, north
set_input_delay {*}$core_outside -max 3.1 [get_ports rst]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst]
set_output_delay {*}$core_outside -max 3.1 [get_ports flag_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports flag_*]

# bypass bus, west to east
set_input_delay {*}$core_outside -max 3.5 [get_ports byp_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports byp_in*]
set_output_delay {*}$core_outside -max 3.5 [get_ports byp_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports byp_out*]

# SCAN PORTS
# Chains 0 to 3 hold the flops of rx_clk0 to rx_clk3 and the other chains the core_clk flops,
# so each chain's ports take its own clock.
set scan_budget [expr {0.2 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 4} {
    set chain_clock [at_mean_arrival rx_clk$chain]
    set chain_budget [expr {0.2 * $lane_period}]
  } else {
    set chain_clock $core_outside
    set chain_budget $scan_budget
  }
  set_input_delay {*}$chain_clock -max $chain_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $chain_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# CLOCK DOMAIN CROSSINGS
# Every path between the core and a lane ends in the first stage of a two-flop synchronizer
# (Gray frame count and reset acknowledgement into the core, Gray release pointer into the
# lane) or at the clear of the lane reset synchronizer. Frame data crosses inside the FIFO
# macro, which has no arc between its ports.
foreach lane $lanes {
  # Into the core: 2 ns keeps the bit-to-bit skew of the Gray frame count under 2 ns, so
  # the synchronizer never samples a code that is half changed.
  set_max_delay 2.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # Synchronized crossing into the core, so hold between the two clocks has no meaning.
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]

  # Into the lane: the Gray release pointer has the same 2 ns skew bound, and the reset
  # request reaches the asynchronous clear of the lane reset synchronizer within it too.
  set_max_delay 2.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  # Synchronized or asynchronous crossing into the lane, so hold and removal are not timed.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
