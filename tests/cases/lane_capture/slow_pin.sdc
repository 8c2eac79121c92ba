source constraints/roi_engine_func.sdc

# The wire from rx_data0[3] to its input buffer is given 1 ns, far more than the other bits see
set pin_net [get_nets -of_objects [get_ports {rx_data0[3]}]]
set_assigned_delay -net -from [get_ports {rx_data0[3]}] \
  -to [get_pins -of_objects $pin_net -filter "direction == input"] 1.0
