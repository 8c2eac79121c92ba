source scripts/sta_load.tcl

set skew_limit 2.0

# Each bus: name, launch clock, capture clock, pattern of its first synchronizer stage, width.
set buses {}
foreach lane {0 1 2 3} {
  lappend buses [list lane$lane/frame_count rx_clk$lane core_clk "^g_lane\\\[$lane\\\]\\.u_lane_rx\\.u_count_sync\\.stage1\\\[" 9]
  lappend buses [list lane$lane/release_pointer core_clk rx_clk$lane "^g_lane\\\[$lane\\\]\\.u_lane_rx\\.u_release_sync\\.stage1\\\[" 10]
}

# The walk from the capture pin back to the first register output finds the launch flop.
proc launch_instance {path} {
  foreach pin [lrange [$path pins] 1 end] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} continue
    set inst [$pin instance]
    if {[$pin port_name] in {Q Q_N} && [$inst find_pin CLK] ni {NULL {}}} {
      return $inst
    }
  }
  return {}
}

foreach bus $buses {
  lassign $bus name launch_clock capture_clock pattern width
  set captures [instances_matching $pattern]
  if {[llength $captures] != $width} {
    item 0 $name "[llength $captures] first-stage flops found, $width expected"
    continue
  }

  # The crossing gets an exception of known form here, so that the data arrival counts from
  # the launch flop's clock pin and both clock latencies can be added from the pins.
  unset_path_exceptions -from [get_clocks $launch_clock] -to [get_clocks $capture_clock]
  set_max_delay 100.0 -ignore_clock_latency -from [get_clocks $launch_clock] -to [get_clocks $capture_clock]

  # Path ends are read out before any pin property is asked for, because a property query
  # can update the timing and free the path ends.
  set measured {}
  set readable 1
  foreach capture $captures {
    set ends [find_timing_paths -from [get_clocks $launch_clock] -to [get_pins "$capture/D"] -path_delay max \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      set readable 0
      row "$name $corner no path from $launch_clock to [string map {\\ {}} $capture]/D"
      continue
    }
    set pe [lindex $ends 0]
    set launch [launch_instance [$pe path]]
    if {$launch eq ""} {
      set readable 0
      row "$name $corner no launch flop on the path to [string map {\\ {}} $capture]/D"
      continue
    }
    lappend measured [list $capture [$launch find_pin CLK] [ns [$pe data_arrival_time]]]
  }

  set arrivals {}
  foreach entry $measured {
    lassign $entry capture launch_clock_pin data
    set launch_latency [get_property $launch_clock_pin arrival_max_rise]
    set capture_latency [get_property [get_pins "$capture/CLK"] arrival_max_rise]
    set arrival [expr {$launch_latency + $data - $capture_latency}]
    lappend arrivals $arrival
    row [format "%-24s %-6s launch %6.3f  data %6.3f  capture %6.3f  relative %6.3f  %s" $name $corner \
      $launch_latency $data $capture_latency $arrival [string map {\\ {}} $capture]]
  }

  if {!$readable || [llength $arrivals] != $width} {
    item 0 $name "arrivals read for [llength $arrivals] of $width bits"
    continue
  }
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  item [expr {$skew <= $skew_limit}] $name [format "%.3f ns (limit %.1f) over %d bits, %s to %s" \
    $skew $skew_limit $width $launch_clock $capture_clock]
}

finish
