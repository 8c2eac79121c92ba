source flow/settings.tcl
set stage eco
set out $build_dir/$stage
file mkdir $out

read_corner_libraries
read_db $build_dir/route/$top.odb
set ::clock_tree_built 1
source $rc_script
set_corner_rc
set_dont_use $dont_use_cells
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_layers -clock $clock_trunk_layers

# TIMING BEFORE
# The constraints follow the extraction, so that the port budgets take their reference pin from
# the extracted clock arrivals, as sign-off does, and not from the estimates of the last stage.
read_corner_parasitics $out
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_corners $out/before.rpt "constraints $func_sdc, extracted parasitics of the routed database"

# Hold is judged here on extracted wires, because the estimates before routing can still read it
# late on single nets.
set report [open $out/eco.rpt w]
close $report
proc note {text} {
  set report [open $::out/eco.rpt a]
  puts $report $text
  close $report
}

# REPAIR ROUNDS
# Each repair runs only where its side misses, so a clean side gets no new padding. Hold goes
# first, because setup repair may size the hold buffers but adds no delay. Cells that kept
# their master are then locked around legalization, so only new and resized cells move and the
# incremental route takes only the nets whose pins changed.
proc eco_round {name misses} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  if {"sram" in $misses} {
    foreach early [early_sram_clock_pins] {
      insert_buffer -buffer_cell $::sram_clock_delay_cell -load_pins [get_pins [lindex $early 0]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay
    }
  }
  if {"tie" in $misses} {
    size_tie_tree
  }
  if {"design" in $misses} {
    repair_design
  }
  if {"min" in $misses} {
    repair_hold
  }
  if {"max" in $misses} {
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap -skip_last_gasp
  }

  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $inst_name]
        && [dict get $masters $inst_name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::detail_bottom_layer -top_routing_layer $::detail_top_layer \
    -output_drc $::out/drc.rpt -verbose 1

  filler_placement $::fill_cells
  connect_supplies
  check_placement -verbose

  read_corner_parasitics $::out
  report_corners $::out/$name.rpt "constraints of $name, extracted parasitics after the round"
  set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
  note [format "%s: %d cells more after repair and fill" $name $added]
}

# TIE TREE
# The registers without a reset take RESET_B from one tie-high cell through a buffer tree that
# placement repair built. The router's timer takes the tree's nets as constant and does not
# check their slew or load, while sign-off does: in run rel40a one sg13g2_buf_1 drove 0.43 pF
# over 1,700 um to eight RESET_B pins, 2.696 ns of slew against the limit of 2.507 ns. Every
# buffer or inverter of the tree whose net carries more than half its master's max_capacitance
# on extracted wires at the slow corner takes the larger master that tie_tree_sizes gives.
proc tie_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set front {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::spare_tie_high || [string match $::spare_prefix* [$inst getName]]} continue
    set net [[$inst findITerm L_HI] getNet]
    if {$net ne "NULL"} { lappend front $net }
  }
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $::tie_tree_sizes $master] && $master ni $::tie_tree_terminals} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend front [$out getNet] }
      }
    }
  }
  dict values $nets
}

proc net_load {net} {
  with_output_to_variable text { report_net -corner slow [get_nets [$net getName]] }
  if {![regexp {Total capacitance:\s+([\d.]+)} $text -> load]} {
    error "no capacitance reported for net [$net getName]"
  }
  return $load
}

# Drivers of the tie tree over the load limit, as a list of instance and master.
proc tie_tree_overloads {} {
  set overloads {}
  foreach net [tie_tree_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $::tie_tree_sizes $master]} continue
      lassign [dict get $::tie_tree_sizes $master] larger limit
      set load [net_load $net]
      if {$load > $limit} {
        lappend overloads [list [$inst getName] $larger $load]
      }
    }
  }
  return $overloads
}

proc size_tie_tree {} {
  foreach entry [tie_tree_overloads] {
    lassign $entry name master load
    replace_cell [get_cells $name] $master
    note [format "tie tree: %s to %s for %.3f pF" $name $master $load]
  }
}

# SRAM CLOCK PINS ON EXTRACTED WIRES
# The global routes read the SRAM clock pins 0.16 to 0.28 ns later than extraction does, and the
# latest registers only 0.1 ns later, so pins that the route stage put inside the window fell out
# of it (core_clk skew 0.617 ns against the limit of 0.6 in run speed-3). Each round gives every
# pin still ahead of the window one more delay cell, and routes and extracts it before the next.
set sram_rounds 3
for {set round 1} {$round <= $sram_rounds} {incr round} {
  set early [early_sram_clock_pins]
  note "sram round $round, pins ahead of the window: [expr {[llength $early] ? $early : "none"}]"
  if {![llength $early]} break
  eco_round sram_round_$round sram
}

# Slew, capacitance and fanout limits, which extraction can break where the estimates kept
# them, as a miss of the design rules.
proc electrical_misses {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
  set misses [expr {$count ? [list all design] : {}}]
  if {[llength [tie_tree_overloads]]} {
    lappend misses tie
  }
  return $misses
}

# PORT PATHS IN SHIFT ROUNDS
# A path from or to a port is the same wire in both modes, and the shift rounds no longer see
# functional setup. Its cells and nets are therefore kept as they are in the shift rounds where
# it has under a nanosecond of functional setup slack. Without this, shift hold repair put a
# 0.65 ns delay cell on rst to trk_ready, which then missed functional setup by 0.36 ns.
set port_path_slack 1.0

proc port_path_objects {limit} {
  set cells {}
  set nets {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {![llength [get_ports -quiet $start]] && ![llength [get_ports -quiet $end]]} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} { dict set nets [get_full_name $net] 1 }
      if {![llength [get_ports -quiet [get_full_name $pin]]]} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  list [dict keys $cells] [dict keys $nets]
}

# The functional mode first, then scan shift, whose lane inputs have no minimum delay at the
# pins and whose chains are not timed in the functional mode. The shift constraints replace the
# functional ones in the same scenes, so the shift rounds no longer see functional setup; their
# buffers sit on scan data and on lane inputs, whose functional setup has over 1.9 ns to spare.
set eco_rounds 2
foreach mode {func shift} {
  if {$mode eq "shift"} {
    lassign [port_path_objects $port_path_slack] kept_cells kept_nets
    set kept_cells [lmap name $kept_cells {
      if {[[sta::sta_to_db_inst [get_cells $name]] isDoNotTouch]} continue
      set name
    }]
    # Nets kept from placement on (the port nets) stay kept after the shift rounds.
    set kept_nets [lmap name $kept_nets {
      if {[[sta::sta_to_db_net [get_nets $name]] isDoNotTouch]} continue
      set name
    }]
    set_dont_touch [get_cells $kept_cells]
    set_dont_touch [get_nets $kept_nets]
    note "shift rounds keep [llength $kept_cells] cells and [llength $kept_nets] nets of port paths under $port_path_slack ns of functional setup slack"
    set_mode shift
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]
    report_corners $out/before_shift.rpt "constraints $shift_sdc, extracted parasitics before the shift rounds"
  }
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set misses [concat [corner_misses $eco_setup_margin] [electrical_misses]]
    note "$mode round $round, misses before: [expr {[llength $misses] ? $misses : "none"}]"
    if {![llength $misses]} break
    eco_round ${mode}_round_$round $misses
  }
  set left [concat [corner_misses $eco_setup_margin] [electrical_misses]]
  note "$mode misses after: [expr {[llength $left] ? $left : "none"}]"
}

unset_dont_touch [get_cells $kept_cells]
unset_dont_touch [get_nets $kept_nets]

write_db $out/$top.odb
write_def $out/$top.def
puts [read [open $out/eco.rpt]]
