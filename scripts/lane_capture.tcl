source scripts/sta_load.tcl

set skew_limit 0.5
set spread_limit 0.4

foreach lane {0 1 2 3} {
  set ports [lmap bit {0 1 2 3 4 5 6 7} { format "rx_data%d\[%d\]" $lane $bit }]
  lappend ports rx_frame$lane

  # CAPTURE PATHS
  # Each lane input must reach exactly one flop on each edge of its clock.
  set capture {}
  set delays {rise {} fall {}}
  set setup_slack {}
  set hold_slack {}
  set structure_ok 1
  foreach port $ports {
    set found {rise {} fall {}}
    foreach pe [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 20 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set edge [expr {[[$pe target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      set edge_time [ns [[$pe target_clk_edge] time]]
      set inst [[$pe pin] instance]
      set start [[$pe path] start_path]
      set delay [expr {[ns [$pe data_arrival_time]] - [ns [$start arrival]]}]
      dict lappend found $edge [get_full_name $inst]
      dict lappend delays $edge $delay
      lappend setup_slack [ns [$pe slack]]
      dict set capture [get_full_name $inst] [list $edge $edge_time [$inst find_pin CLK]]
      row [format "lane%d %-6s %-13s %-4s delay %6.3f  setup slack %6.3f  %s" $lane $corner $port $edge \
        $delay [ns [$pe slack]] [get_full_name $inst]]
    }
    foreach pe [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 20 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend hold_slack [ns [$pe slack]]
      row [format "lane%d %-6s %-13s %-4s hold slack %6.3f  %s" $lane $corner $port \
        [expr {[[$pe target_clk_edge] transition] eq "^" ? "rise" : "fall"}] [ns [$pe slack]] [get_full_name [[$pe pin] instance]]]
    }
    if {[llength [dict get $found rise]] != 1 || [llength [dict get $found fall]] != 1} {
      set structure_ok 0
      row "lane$lane $corner $port reaches [llength [dict get $found rise]] rising and [llength [dict get $found fall]] falling capture flops"
    }
  }
  item $structure_ok lane$lane/capture_flops \
    "[dict size $capture] capture flops for [llength $ports] inputs (one per edge each)"

  # CLOCK INSERTION
  # The insertion is the late arrival of the active edge at the flop, from the source edge that
  # clocks it, so a falling-edge flop counts from the middle of the period.
  set insertion {rise {} fall {}}
  set latency_ok 1
  dict for {name entry} $capture {
    lassign $entry edge edge_time clock_pin
    set latency [expr {[get_property $clock_pin arrival_max_rise] - $edge_time}]
    if {$latency < 0.0 || $latency > 10.0} {
      set latency_ok 0
      row "lane$lane $corner $name clock arrival [get_property $clock_pin arrival_max_rise] not read from edge $edge_time"
    }
    dict lappend insertion $edge $latency
    row [format "lane%d %-6s %-4s insertion %6.3f  %s" $lane $corner $edge $latency $name]
  }
  set all_latencies [concat [dict get $insertion rise] [dict get $insertion fall]]
  if {![llength [dict get $insertion rise]] || ![llength [dict get $insertion fall]]} {
    item 0 lane$lane/skew "no capture flop on one of the edges"
  } else {
    set skew [expr {[tcl::mathfunc::max {*}$all_latencies] - [tcl::mathfunc::min {*}$all_latencies]}]
    item [expr {$latency_ok && $skew <= $skew_limit}] lane$lane/skew \
      [format "%.3f ns (limit %.1f), insertion rise %.3f to %.3f, fall %.3f to %.3f" $skew $skew_limit \
        [tcl::mathfunc::min {*}[dict get $insertion rise]] [tcl::mathfunc::max {*}[dict get $insertion rise]] \
        [tcl::mathfunc::min {*}[dict get $insertion fall]] [tcl::mathfunc::max {*}[dict get $insertion fall]]]
  }

  # DATA SPREAD
  set spreads {}
  foreach edge {rise fall} {
    set values [dict get $delays $edge]
    if {[llength $values] != [llength $ports]} {
      lappend spreads 1e9
    } else {
      lappend spreads [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
  }
  lassign $spreads rise_spread fall_spread
  item [expr {max($rise_spread, $fall_spread) <= $spread_limit}] lane$lane/data_spread \
    [format "rise %.3f ns, fall %.3f ns (limit %.1f)" $rise_spread $fall_spread $spread_limit]

  # WINDOW
  if {![llength $setup_slack] || ![llength $hold_slack]} {
    item 0 lane$lane/window "no timed path from the lane inputs"
  } else {
    set worst_setup [tcl::mathfunc::min {*}$setup_slack]
    set worst_hold [tcl::mathfunc::min {*}$hold_slack]
    item [expr {$worst_setup > 0.0}] lane$lane/window_setup [format "worst slack %.3f ns" $worst_setup]
    item [expr {$worst_hold > 0.0}] lane$lane/window_hold [format "worst slack %.3f ns" $worst_hold]
  }
}

finish
