source flow/settings.tcl
set stage place
set out $build_dir/$stage
file mkdir $out

foreach lib [concat $cell_libs $macro_libs] { read_liberty $lib }
read_db $build_dir/pdn/$top.odb
read_sdc $func_sdc
source $rc_script
set_cut_resistance {}
set_dont_use $dont_use_cells
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

set block [ord::get_db_block]

# FIRST GLOBAL PLACEMENT
# A plain wire-length placement, only to give the scan flops a place to stitch by.
global_placement -skip_io -density $place_density -random_seed $place_seed

# BYPASS STAGES
# The first stage stands a third of the way across the north band and the second two thirds,
# each bit in the order of its pin, so the bus crosses the block in three wires of equal length.
# Both stages stay where they are put through global placement, and legalization may nudge them.
set core [$block getCoreArea]
set bypass_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$core yMax] - [ord::microns_to_dbu $north_band]} {
    lappend bypass_rows [list [$box yMin] [$row getOrient]]
  }
}
set bypass_rows [lsort -integer -index 0 $bypass_rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bypass_flops {}
foreach {stage port} {stage byp_in byp_out byp_out} fraction $bypass_fractions {
  set bits {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_bypass_pipe\\.$stage\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit]} {
      set pin [[$block findBTerm "$port\[$bit\]"] getBBox]
      lappend bits [list [expr {([$pin yMin] + [$pin yMax]) / 2}] $inst]
    }
  }
  if {[llength $bits] != 96} {
    error "bypass stage $stage: [llength $bits] flops found, 96 expected"
  }
  set slots_high [expr {96 / $bypass_columns}]
  set first_row [expr {([llength $bypass_rows] - $slots_high) / 2}]
  set x_center [expr {[$core xMin] + $fraction * ([$core xMax] - [$core xMin])}]
  set x_first [expr {$x_center - ($bypass_columns - 1) * [ord::microns_to_dbu $bypass_pitch] / 2}]
  set slot 0
  foreach entry [lsort -integer -index 0 $bits] {
    set inst [lindex $entry 1]
    lassign [lindex $bypass_rows [expr {$first_row + $slot / $bypass_columns}]] y orient
    set x [expr {$x_first + ($slot % $bypass_columns) * [ord::microns_to_dbu $bypass_pitch]}]
    set x [expr {int($x / $site_width) * $site_width}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend bypass_flops $inst
    incr slot
  }
}

# SCAN DOMAINS
# Each scan flop is traced back from its clock pin through buffers, inverters and clock gates
# to a clock port, counting the inversions to find its active edge.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_inv_* { set inverted [expr {!$inverted}]; set next A }
      sg13g2_buf_* { set next A }
      sg13g2_*gcp_* { set next CLK }
      default { return {} }
    }
    set net [[$inst findITerm $next] getNet]
  }
  return {}
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

set domain {}
foreach inst $scan_flops {
  set source [clock_source [$inst findITerm CLK]]
  if {![llength $source]} {
    error "scan flop [$inst getName]: clock not traced to a port"
  }
  dict set domain $inst $source
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is stitched straight into its own second stage, so its output
# gains no load but that flop and a chain never ends on it. A synchronous reset puts a gate
# between the two stages, so the second stage is searched a few cells deep.
proc second_stage {first} {
  set nets [list [[$first findITerm Q] getNet]]
  set found {}
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[dict exists $::domain $inst]} {
          if {[[$load getMTerm] getName] eq "D" && $inst ne $first} {
            lappend found $inst
          }
        } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set expected [string map {stage1 stage2} [$first getName]]
  foreach inst $found {
    if {[$inst getName] eq $expected} {
      return $inst
    }
  }
  if {[llength [lsort -unique $found]] == 1} {
    return [lindex $found 0]
  }
  return {}
}

set follower {}
foreach inst $scan_flops {
  if {![string match $sync_first_pattern [$inst getName]]} continue
  set second [second_stage $inst]
  if {$second eq "" || [dict get $domain $second] ne [dict get $domain $inst]} {
    error "synchronizer first stage [$inst getName] has no second stage to stitch into"
  }
  dict set follower $inst $second
}
set second_stages [dict values $follower]

# CHAIN ORDER
# Units (a flop, or a synchronizer pair) are ordered along a serpentine of horizontal bands.
proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $unit]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set band [expr {int($scan_band * [$block getDbUnitsPerMicron])}]
set groups {}
foreach inst $scan_flops {
  if {$inst in $second_stages} continue
  set unit [list $inst]
  if {[dict exists $follower $inst]} {
    lappend unit [dict get $follower $inst]
  }
  dict lappend groups [dict get $domain $inst] $unit
}

set chains {}
set core_units {}
foreach key [lsort [dict keys $groups]] {
  lassign $key clock edge
  if {[regexp {^rx_clk(\d+)$} $clock -> lane]} {
    dict lappend lane_units $lane [list $edge [serpentine [dict get $groups $key] $band]]
  } elseif {$clock eq "core_clk"} {
    if {$edge ne "rise"} {
      error "core_clk flops on the falling edge are not expected in the chains"
    }
    set core_units [serpentine [dict get $groups $key] $band]
  } else {
    error "scan flops on unexpected clock $clock"
  }
}

# Lane chains take the falling-edge flops ahead of the rising-edge ones.
foreach lane $lane_chains {
  set units {}
  foreach edge {fall rise} {
    foreach entry [dict get $lane_units $lane] {
      if {[lindex $entry 0] eq $edge} {
        lappend units {*}[lindex $entry 1]
      }
    }
  }
  dict set chains $lane $units
}

# The core flops are cut into equal runs of the serpentine, one a chain.
set core_chain_ids {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain ni $lane_chains} {
    lappend core_chain_ids $chain
  }
}
set core_flop_count 0
foreach unit $core_units {
  incr core_flop_count [llength $unit]
}
set share [expr {double($core_flop_count) / [llength $core_chain_ids]}]
set position 0
set taken 0
foreach unit $core_units {
  set chain [lindex $core_chain_ids [expr {min(int($taken / $share), [llength $core_chain_ids] - 1)}]]
  dict lappend chains $chain $unit
  incr taken [llength $unit]
}

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Removes the tie cells and buffers that held a scan output low in the netlist.
proc release_tie {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    if {![string match sg13g2_buf_* $master] && $master ni $::tie_cells} {
      error "scan output net [$net getName] is driven by $master, not by a tie"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
      release_tie $input
    }
    return
  }
}

set chain_file [open $out/scan_chains.txt w]
puts $chain_file "# chain order instance clock edge"
foreach chain [lsort -integer [dict keys $chains]] {
  set flops {}
  foreach unit [dict get $chains $chain] {
    lappend flops {*}$unit
  }
  if {![llength $flops]} {
    error "scan chain $chain is empty"
  }
  if {[string match $sync_first_pattern [[lindex $flops end] getName]]} {
    error "scan chain $chain ends on synchronizer first stage [[lindex $flops end] getName]"
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  set order 0
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    lassign [dict get $domain $inst] clock edge
    puts $chain_file [format "%d %d %s %s %s" $chain $order [$inst getName] $clock $edge]
    incr order
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    release_tie $tie_net
  }
  $scan_out connect $previous
}
close $chain_file

set report [open $out/scan.rpt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set length 0
  foreach unit [dict get $chains $chain] {
    incr length [llength $unit]
  }
  puts $report [format "chain %2d  %5d flops" $chain $length]
}
puts $report [format "scan flops %d, synchronizer pairs %d" [llength $scan_flops] [dict size $follower]]
close $report
puts [read [open $out/scan.rpt]]

# GLOBAL PLACEMENT
# Routability-driven, against the reduced capacity that global routing plans for. Cells swell
# until demand is within 90% of it, because the clock tree and the hold buffers of later stages
# still come on top: aimed at the full capacity, the route stage overflowed in the ROI merge
# array.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_layers
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_routing_target \
  -density $place_density -random_seed $place_seed

# CLOCK GATES
# Global placement leaves a gate between its registers, its enable logic and the clock root, up
# to 420 um away from its registers. Each gate moves to the middle of its registers, where its
# branch of the tree stays short and the gate's clock arrives with theirs, and legalization finds
# it a site there.
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set inst [sta::sta_to_db_inst $gate]
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# REPAIR
# scan_en is held at 0 by case analysis in the functional constraints, so its net is
# buffered only with -case_ports.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
repair_timing -setup -skip_pin_swap

# PORT PATH PAD
# trk_ready follows rst through one gate, and both pins sit side by side. The path must take
# more than the 0.05 ns hold uncertainty at the fast corner and less than 8.333 - 3.1 - 4.3 - 0.26
# = 0.673 ns at the slow one. Routed bare it left 0.065 ns for hold and 0.328 ns for setup at
# sign-off, so a buffer of 0.063 ns (fast) and 0.13 ns (slow) ahead of the port buffer puts
# about 0.12 ns on each side. Later repairs must leave it as it is.
set pad_cell sg13g2_buf_1
foreach port $port_path_pads {
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == output"]]
  insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [get_full_name $port_buffer]/A] \
    -buffer_name ${port}_pad -net_name ${port}_pad
  set_dont_touch [get_cells ${port}_pad*]
}

# DETAILED PLACEMENT
foreach inst $bypass_flops {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
set timing $out/timing.rpt
set report [open $timing w]
puts $report "corner $slow_corner, constraints $func_sdc, placement parasitics"
close $report
report_worst_slack -max -digits 3 >> $timing
report_tns -max -digits 3 >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing
report_design_area > $out/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_db $out/$top.odb
write_def $out/$top.def

# CONGESTION ESTIMATE
# A global route on the placed design, with the capacity cuts that the router stage uses, to
# judge the floorplan. Its routes are not saved.
file delete -force $out/congestion.rpt
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

