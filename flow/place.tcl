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

# LANE CAPTURE FLOPS
# The capture flops of a lane, the flops whose D takes one of its data or frame pins, in the order
# of the pins from west to east, with the pins' places.
proc lane_capture_flops {lane} {
  set entries {}
  foreach bterm [$::block getBTerms] {
    if {![regexp "^(rx_data${lane}\\\[\\d+\\\]|rx_frame${lane})\$" [$bterm getName]]} continue
    set box [$bterm getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin_flops {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match $::scan_flop_pattern [[[$iterm getInst] getMaster] getName]]} {
        lappend pin_flops [$iterm getInst]
      }
    }
    lappend entries [list [lindex $pin 0] $pin $pin_flops]
  }
  set pins {}
  set flops {}
  foreach entry [lsort -integer -index 0 $entries] {
    lappend pins [lindex $entry 1]
    lappend flops {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lindex $entry 2]]
  }
  list $pins $flops
}

# Each lane's 18 capture flops stand in a block of capture_columns columns beside the lane's pins,
# in the lowest rows, centred on the pins where the neighbouring block and the FIFO stacks' halos
# allow, and stay there through global placement; legalization may nudge them. A column holds
# the rise and fall flops of consecutive pins. Left to the timing-driven placement, the flops of
# lanes 1 and 2 were pulled up to 780 um away into the FIFO channels, towards the write logic
# (trial c2), and their pin-to-capture data spread rose to 0.28 ns against 0.15 ns in 3.0.
set core [$block getCoreArea]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
}
set row_list [lsort -integer -index 0 $row_list]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set column_pitch [ord::microns_to_dbu $capture_column_pitch]
set capture_flops {}
set lane_blocks {}
foreach clock $lane_clocks {
  regexp {(\d+)$} $clock -> lane
  lassign [lane_capture_flops $lane] pins flops
  if {[llength $pins] != 9 || [llength $flops] != 18} {
    error "lane $lane: [llength $pins] data and frame pins and [llength $flops] capture flops, 9 and 18 expected"
  }
  set xs [lmap pin $pins { lindex $pin 0 }]
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set width [expr {$capture_columns * $column_pitch}]
  # The free stretch of the lowest rows around the pins, between the halos of the macros there.
  set low [$core xMin]
  set high [$core xMax]
  set halo [ord::microns_to_dbu $macro_halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > [$core yMin] + 10 * [ord::microns_to_dbu $row_height]} continue
    if {[$box xMax] <= $middle_x} { set low [expr {max($low, [$box xMax] + $halo)}] }
    if {[$box xMin] >= $middle_x} { set high [expr {min($high, [$box xMin] - $halo)}] }
  }
  lappend lane_blocks [list $lane [expr {$middle_x - $width / 2}] $width $low $high $flops]
}
# Blocks in order from west to east, pushed apart where they would overlap, first eastwards from
# their lower bounds, then westwards from their upper ones.
set lane_blocks [lsort -integer -index 1 $lane_blocks]
set gap [ord::microns_to_dbu $capture_column_pitch]
set previous_end -1e12
set placed_blocks {}
foreach entry $lane_blocks {
  lassign $entry lane x0 width low high flops
  set x0 [expr {max($x0, $low, $previous_end + $gap)}]
  set previous_end [expr {$x0 + $width}]
  lappend placed_blocks [list $lane $x0 $width $low $high $flops]
}
set next_start 1e12
set lane_blocks {}
foreach entry [lreverse $placed_blocks] {
  lassign $entry lane x0 width low high flops
  set x0 [expr {min($x0, $high - $width, $next_start - $gap - $width)}]
  if {$x0 < $low} { error "lane $lane: no room for its capture block between [expr {$low / 1000.0}] and [expr {$high / 1000.0}] um" }
  set next_start $x0
  set lane_blocks [linsert $lane_blocks 0 [list $lane $x0 $flops]]
}
foreach entry $lane_blocks {
  lassign $entry lane x0 flops
  set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site_dbu)) * $site_dbu}]
  set rows_high [expr {[llength $flops] / $capture_columns}]
  set slot 0
  foreach flop $flops {
    set column [expr {$slot / $rows_high}]
    lassign [lindex $row_list [expr {$slot % $rows_high}]] y orient
    $flop setOrient $orient
    $flop setLocation [expr {$x0 + $column * $column_pitch}] $y
    $flop setPlacementStatus FIRM
    lappend capture_flops $flop
    incr slot
  }
  puts [format "lane %s: capture block at x %.2f um, %d flops" $lane [expr {$x0 / 1000.0}] [llength $flops]]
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

# SPARE CELLS
# Clusters are placed by rule on the first placement, then put down as blocks of rows on free
# sites and held FIRM, so the timing-driven placement places the design around them.
set dbu [$block getDbUnitsPerMicron]
set core_x [$core xMin]
set core_y [$core yMin]
set row_height_dbu [expr {round($row_height * $dbu)}]

# Cells of the first placement, by name
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lappend cells [list [$inst getName] {*}[location $inst] [string match $scan_flop_pattern [$master getName]]]
}
set cells [lsort -index 0 $cells]

proc unit_of {name} {
  string map {\\ {}} [lindex [split $name .] 0]
}

proc middle {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc sorted_keys {table} {
  lsort -integer -index 0 [lsort -integer -index 1 [dict keys $table]]
}

# Cluster content
set spare_members {}
foreach {master count} [concat $spare_cells $spare_ties] {
  set gap [expr {$master in [list $spare_flop $spare_clock_gate] ? $spare_output_gap : $spare_gap}]
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] + $gap * $site_width}]
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_members [list $master $index $width]
  }
}

# The widest cells go first, each into the row that is shortest so far.
set spare_row_widths [lrepeat $spare_rows 0]
set spare_row_members [lrepeat $spare_rows {}]
foreach member [lsort -integer -decreasing -index 2 $spare_members] {
  set shortest 0
  for {set row 1} {$row < $spare_rows} {incr row} {
    if {[lindex $spare_row_widths $row] < [lindex $spare_row_widths $shortest]} {
      set shortest $row
    }
  }
  lset spare_row_members $shortest end+1 $member
  lset spare_row_widths $shortest [expr {[lindex $spare_row_widths $shortest] + [lindex $member 2]}]
}
set spare_width [tcl::mathfunc::max {*}$spare_row_widths]
set spare_height [expr {$spare_rows * $row_height_dbu}]

# Free row spans and keep-outs
# Rows are already cut at the macro halos. Hard blockages, the FIRM bypass stages and every
# cluster laid down are kept out as well. The soft blockage of the ROI bank channel takes
# clusters, because the timing-driven placement leaves about 200 ROI merger cells in that
# channel of 600 um, and no cluster outside it comes within the bound of them.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_spans]]

set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keep_outs $blockages
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Lower left corner of the free block nearest to a point, with its first row.
proc spare_spot {x y} {
  set step [expr {10 * $::site_width}]
  set best {}
  set best_cost Inf
  set starts {}
  for {set first 0} {$first + $::spare_rows <= [llength $::row_ys]} {incr first} {
    set y0 [lindex $::row_ys $first]
    if {[lindex $::row_ys [expr {$first + $::spare_rows - 1}]] - $y0 != ($::spare_rows - 1) * $::row_height_dbu} continue
    lappend starts [list [expr {abs($y0 + $::spare_height / 2 - $y)}] $first $y0]
  }
  foreach start [lsort -integer -index 0 $starts] {
    lassign $start dy first y0
    if {$dy >= $best_cost} break
    set y1 [expr {$y0 + $::spare_height}]
    set spans [lmap span [dict get $::row_spans $y0] { lrange $span 0 1 }]
    for {set row 1} {$row < $::spare_rows} {incr row} {
      set common {}
      foreach a $spans {
        foreach b [dict get $::row_spans [lindex $::row_ys [expr {$first + $row}]]] {
          set low [expr {max([lindex $a 0], [lindex $b 0])}]
          set high [expr {min([lindex $a 1], [lindex $b 1])}]
          if {$high > $low} { lappend common [list $low $high] }
        }
      }
      set spans $common
    }
    set band {}
    foreach box $::keep_outs {
      if {[lindex $box 1] < $y1 && [lindex $box 3] > $y0} { lappend band $box }
    }
    foreach span $spans {
      lassign $span low high
      set low [expr {(($low + $::site_width - 1) / $::site_width) * $::site_width}]
      set last [expr {(($high - $::spare_width) / $::site_width) * $::site_width}]
      if {$last < $low} continue
      set ideal [expr {(($x - $::spare_width / 2) / $::site_width) * $::site_width}]
      set ideal [expr {min(max($ideal, $low), $last)}]
      for {set offset 0} {$dy + $offset < $best_cost} {incr offset $step} {
        set moved 0
        foreach x0 [lsort -unique [list [expr {$ideal - $offset}] [expr {$ideal + $offset}]]] {
          if {$x0 < $low || $x0 > $last} continue
          set moved 1
          set x1 [expr {$x0 + $::spare_width}]
          set free 1
          foreach box $band {
            if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0} {
              set free 0
              break
            }
          }
          set cost [expr {$dy + abs($x0 + $::spare_width / 2 - $x)}]
          if {$free && $cost < $best_cost} {
            set best [list $x0 $first]
            set best_cost $cost
          }
        }
        if {!$moved} break
      }
    }
  }
  return $best
}

# Lays down one cluster at its spot: cells, tie nets, the gated clock of its flops.
proc spare_cluster {cluster x y} {
  set spot [spare_spot $x $y]
  if {![llength $spot]} {
    error "spare cluster $cluster: no free block near ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) um"
  }
  lassign $spot x0 first
  set prefix $::spare_prefix$cluster
  set insts {}
  for {set row 0} {$row < $::spare_rows} {incr row} {
    set y [lindex $::row_ys [expr {$first + $row}]]
    set x $x0
    foreach member [lindex $::spare_row_members $row] {
      lassign $member master index width
      foreach span [dict get $::row_spans $y] {
        if {[lindex $span 0] <= $x && $x < [lindex $span 1]} { set orient [lindex $span 2] }
      }
      set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] \
        ${prefix}_[string map {sg13g2_ {}} $master]_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend insts $master $inst
      incr x $width
    }
  }

  set clock [odb::dbNet_create $::block ${prefix}_clock]
  set gate [lindex [dict get $insts $::spare_clock_gate] 0]
  [$gate findITerm CLK] connect $::core_clock_net
  [$gate findITerm GCLK] connect $clock
  foreach flop [dict get $insts $::spare_flop] {
    [$flop findITerm CLK] connect $clock
  }

  # The tie-high cell drives the inputs of spare_high_pins, so that it stands in the netlist.
  set high [odb::dbNet_create $::block ${prefix}_tiehi]
  [[lindex [dict get $insts $::spare_tie_high] 0] findITerm L_HI] connect $high
  foreach {master pin} $::spare_high_pins {
    foreach inst [dict get $insts $master] {
      [$inst findITerm $pin] connect $high
    }
  }

  set loads {}
  foreach {master count} $::spare_cells {
    foreach inst [dict get $insts $master] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { lappend loads $iterm }
      }
    }
  }
  set ties [dict get $insts $::spare_tie_low]
  if {[llength $loads] > [llength $ties] * $::spare_tie_fanout} {
    error "spare cluster $cluster: [llength $loads] inputs for [llength $ties] tie cells"
  }
  foreach tie $ties {
    set net [odb::dbNet_create $::block ${prefix}_tie[lsearch $ties $tie]]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $loads 0 [expr {$::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    set loads [lrange $loads $::spare_tie_fanout end]
  }

  lappend ::keep_outs [list $x0 [lindex $::row_ys $first] [expr {$x0 + $::spare_width}] \
    [expr {[lindex $::row_ys $first] + $::spare_height}]]
  list [expr {$x0 + $::spare_width / 2}] [expr {[lindex $::row_ys $first] + $::spare_height / 2}]
}

# Manhattan distance from each cover point to its nearest cluster, brought up to date for one
# more.
proc spare_reach {distances x y} {
  set index 0
  foreach point $::cover_points {
    set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
    if {$distance < [lindex $distances $index]} {
      lset distances $index $distance
    }
    incr index
  }
  return $distances
}

# Tiles
set tile [expr {round($spare_tile * $dbu)}]
set control_tile [expr {round($spare_control_tile * $dbu)}]
set tile_cells {}
set control_cells {}
set control_units {}
foreach cell $cells {
  lassign $cell name x y register
  dict lappend tile_cells [list [expr {($x - $core_x) / $tile}] [expr {($y - $core_y) / $tile}]] [list $x $y]
  set key [list [expr {($x - $core_x) / $control_tile}] [expr {($y - $core_y) / $control_tile}]]
  dict lappend control_cells $key [list $x $y]
  if {$register} {
    dict lappend control_units $key [unit_of $name]
  }
}

set targets {}
foreach key [sorted_keys $tile_cells] {
  lappend targets [list {*}[middle [dict get $tile_cells $key]] tile {}]
}

# Control tiles
foreach key [sorted_keys $control_units] {
  set counts {}
  foreach unit [dict get $control_units $key] {
    dict incr counts $unit
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]]
  lassign $ranked unit count
  if {$unit in $spare_control_units && 2 * $count > [llength [dict get $control_units $key]]} {
    lappend targets [list {*}[middle [dict get $control_cells $key]] control $unit]
  }
}

# Lanes, beside the capture group of each lane: the flops whose D takes a data or frame pin of
# the lane. The first placement leaves the pins out, so these flops lie by the logic that they
# feed, and the timing-driven placement then pulls them towards the pins. The cluster aims half
# way between the middle of the lane's pins and that of its capture flops. Aimed at the middle
# of all the lane's flops, as before release 3.0, the clusters of run rel23 lay 100 to 500 um
# from the capture groups, in the FIFO channels. Since release 4.0 the capture flops stand in
# their blocks beside the pins (section LANE CAPTURE FLOPS).

foreach clock $lane_clocks {
  regexp {(\d+)$} $clock -> lane
  lassign [lane_capture_flops $lane] pins flops
  if {[llength $pins] != 9 || [llength $flops] != 18} {
    error "lane $lane: [llength $pins] data and frame pins and [llength $flops] capture flops, 9 and 18 expected"
  }
  set pin_middle [middle $pins]
  set flop_middle [middle [lmap inst $flops { location $inst }]]
  lappend targets [list {*}[lmap a $pin_middle b $flop_middle { expr {($a + $b) / 2} }] lane "g_lane\[$lane\]"]
}

set core_clock_net [[$block findBTerm core_clk] getNet]
set clusters {}
foreach target $targets {
  lassign $target x y reason unit
  lappend clusters [list [llength $clusters] {*}[spare_cluster [llength $clusters] $x $y] $reason $unit]
}

# Greedy cover
# The point farthest from its nearest place (of a list of points {name x y}, distances given)
# gets a cluster in the middle of the points within half the cover radius of it, until every
# point lies within the radius. Returns the places of the new clusters.
proc spare_cover_points {points distances radius reason unit} {
  set places {}
  while 1 {
    set far [lindex [lsort -real -decreasing -indices $distances] 0]
    if {$far eq "" || [lindex $distances $far] <= $radius} break
    lassign [lindex $points $far] name x y
    set near {}
    foreach point $points {
      if {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) <= $radius / 2} {
        lappend near [lrange $point 1 2]
      }
    }
    set place [spare_cluster [llength $::clusters] {*}[middle $near]]
    lappend ::clusters [list [llength $::clusters] {*}$place $reason $unit]
    lappend places $place
    lassign $place px py
    set distances [lmap point $points distance $distances {
      expr {min($distance, abs([lindex $point 1] - $px) + abs([lindex $point 2] - $py))}
    }]
    if {[lindex $distances $far] > $radius} {
      error [format "spare cover (%s): %s at (%.1f, %.1f) um, nearest cluster at (%.1f, %.1f) um" $reason $name \
        [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [expr {double($px) / $::dbu}] \
        [expr {double($py) / $::dbu}]]
    }
  }
  return $places
}

# Distance from each point {name x y} to the nearest of a list of places {x y}.
proc nearest_distances {points places} {
  lmap point $points {
    set best Inf
    foreach place $places {
      set distance [expr {abs([lindex $point 1] - [lindex $place 0]) + abs([lindex $point 2] - [lindex $place 1])}]
      if {$distance < $best} { set best $distance }
    }
    set best
  }
}

# Lane covers
# A spare flop on rx_clk<lane> serves only the registers of that lane, which reach from the
# capture flops beside the lane's pins to the FIFO write logic in the channel of its FIFO stack.
# From the lane's cluster above, the lane gets clusters of its own by the greedy cover, with the
# cover radius, of its points: its registers of the first placement (every scan flop whose clock
# traces to rx_clk<lane>) and its data, frame and clock pins, towards which the timing-driven
# placement pulls the capture flops. The lane clocks go to clusters after placement, by the
# registers as placed (section SPARE FLOPS ON THE LANE CLOCKS).
# Whether a point lies on a row. A cell that the first placement left off every row (in a macro's
# halo or a gap without rows) is moved onto one by legalization, so covers leave it out.
proc on_row {x y} {
  foreach row_y $::row_ys {
    if {$y < $row_y || $y >= $row_y + $::row_height_dbu} continue
    foreach span [dict get $::row_spans $row_y] {
      if {[lindex $span 0] <= $x && $x < [lindex $span 1]} { return 1 }
    }
  }
  return 0
}

proc lane_points {lane} {
  set points {}
  dict for {inst source} $::domain {
    if {[lindex $source 0] eq "rx_clk$lane" && [on_row {*}[location $inst]]} {
      lappend points [list [$inst getName] {*}[location $inst]]
    }
  }
  if {![llength $points]} { error "lane $lane: no scan flop traced to rx_clk$lane" }
  foreach bterm [$::block getBTerms] {
    if {![regexp "^(rx_data${lane}\\\[\\d+\\\]|rx_frame${lane}|rx_clk${lane})\$" [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend points [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

set cover [expr {round($spare_cover * $dbu)}]
foreach lane $spare_lane_clocks {
  set points [lane_points $lane]
  set places {}
  foreach cluster $clusters {
    if {[lindex $cluster 3] eq "lane" && [lindex $cluster 4] eq "g_lane\[$lane\]"} {
      lappend places [lrange $cluster 1 2]
    }
  }
  set added [spare_cover_points $points [nearest_distances $points $places] $cover lane "g_lane\[$lane\]"]
  puts [format "lane %d: %d registers and pins, %d lane clusters" $lane [llength $points] \
    [expr {[llength $places] + [llength $added]}]]
}

# Cover
# The farthest cell gets a cluster among the cells within half the cover radius of it, until
# every cell lies within the radius. Free sites on a grid of spare_cover_step count as cells too,
# because the timing-driven placement moves cells into gaps that the first placement left empty:
# covering cells alone left 365 cells over the bound after it, up to 230 um. The signal pins
# count for their port buffers, which come later. Cells in a hard blockage are left out, and so
# are cells that the first placement left off every row (in a macro's halo or a gap without
# rows, such as the 22 um between the south-east FIFO stack and the event banks in release 4.0):
# legalization moves them onto a row, whose sites the grid covers.
set cover_points [lmap point $cells { if {![on_row {*}[lrange $point 1 2]]} continue; set point }]
set cover_step [expr {round($spare_cover_step * $dbu)}]
set row_step [expr {max(1, $cover_step / $row_height_dbu)}]
for {set index 0} {$index < [llength $row_ys]} {incr index $row_step} {
  set y [expr {[lindex $row_ys $index] + $row_height_dbu / 2}]
  foreach span [dict get $row_spans [lindex $row_ys $index]] {
    for {set x [expr {[lindex $span 0] + $cover_step / 2}]} {$x < [lindex $span 1]} {incr x $cover_step} {
      lappend cover_points [list site $x $y 0]
    }
  }
}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  lappend cover_points [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] 0]
}
set distances {}
foreach point $cover_points {
  set inside 0
  foreach box $blockages {
    lassign $box x0 y0 x1 y1
    if {[lindex $point 1] >= $x0 && [lindex $point 1] <= $x1 && [lindex $point 2] >= $y0 && [lindex $point 2] <= $y1} {
      set inside 1
    }
  }
  lappend distances [expr {$inside ? 0 : 1 << 40}]
}
foreach cluster $clusters {
  set distances [spare_reach $distances [lindex $cluster 1] [lindex $cluster 2]]
}
while 1 {
  set far [lindex [lsort -integer -decreasing -indices $distances] 0]
  if {[lindex $distances $far] <= $cover} break
  lassign [lindex $cover_points $far] name x y
  set points {}
  foreach point $cover_points {
    if {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) <= $cover / 2} {
      lappend points [lrange $point 1 2]
    }
  }
  set place [spare_cluster [llength $clusters] {*}[middle $points]]
  lappend clusters [list [llength $clusters] {*}$place cover {}]
  set distances [spare_reach $distances {*}$place]
  if {[lindex $distances $far] > $cover} {
    error [format "spare cover: cell %s at (%.1f, %.1f) um, nearest cluster at (%.1f, %.1f) um" $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double([lindex $place 0]) / $dbu}] \
      [expr {double([lindex $place 1]) / $dbu}]]
  }
}

# Second cover of the core registers
# A fix that takes a spare flop on core_clk enables the cluster's clock gate, which clocks the
# cluster's other flop too, so the fix takes both. A register then needs a second cluster with
# spare flops on core_clk within the bound: release 3.0's trial fix left a matcher register
# 284.5 um from a free spare flop (run record Release 3.0, section Spares). Every core_clk
# register of the first placement lies within the cover radius of spare_flop_depth clusters
# other than the lane clusters, whose flops go to the lane clocks: the register farthest from
# the last of its nearest spare_flop_depth such clusters gets a cluster in the middle of the core
# registers within half the radius of it, until none lies beyond the radius.
set core_points {}
dict for {inst source} $domain {
  if {[lindex $source 0] eq "core_clk" && [on_row {*}[location $inst]]} {
    lappend core_points [list [$inst getName] {*}[location $inst]]
  }
}
# The timing-driven placement pulls the SRAM read registers into the channels between stacked
# macros, towards the read data pins: in run rel40a the FIFO read registers of lanes 0 and 2
# ended up to 431 um from their second cluster, although their places of the first placement
# were covered. The rows of every channel that takes cells (no soft blockage over it) count as
# core registers too, on the grid of spare_cover_step.
set channel_boxes {}
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach lower $macro_boxes {
  foreach upper $macro_boxes {
    lassign $lower lx0 ly0 lx1 ly1
    lassign $upper ux0 uy0 ux1 uy1
    if {$lx0 != $ux0 || $uy0 <= $ly1 || $uy0 - $ly1 > round(200 * $dbu)} continue
    set soft 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= $lx0 && [$box xMax] >= $lx1 && [$box yMin] <= $ly1 && [$box yMax] >= $uy0} {
        set soft 1
      }
    }
    if {!$soft} { lappend channel_boxes [list $lx0 $ly1 $lx1 $uy0] }
  }
}
set step [expr {round($spare_cover_step * $dbu)}]
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      if {[on_row $x $y]} { lappend core_points [list channel $x $y] }
    }
  }
}
puts [format "channels %d with cells, counted in the second cover" [llength $channel_boxes]]
set core_places [lmap cluster $clusters {
  if {[lindex $cluster 3] eq "lane"} continue
  lrange $cluster 1 2
}]
set depth_distances [lmap point $core_points {
  lassign $point - px py
  lrange [lsort -real [lmap place $core_places {
    expr {abs($px - [lindex $place 0]) + abs($py - [lindex $place 1])}
  }]] 0 [expr {$spare_flop_depth - 1}]
}]
set before [llength $clusters]
while 1 {
  set lasts [lmap distances $depth_distances {
    expr {[llength $distances] < $spare_flop_depth ? Inf : [lindex $distances end]}
  }]
  set far [lindex [lsort -real -decreasing -indices $lasts] 0]
  if {$far eq "" || [lindex $lasts $far] <= $cover} break
  lassign [lindex $core_points $far] name x y
  set far_before [lindex $lasts $far]
  set near {}
  foreach point $core_points {
    if {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) <= $cover / 2} {
      lappend near [lrange $point 1 2]
    }
  }
  set place [spare_cluster [llength $clusters] {*}[middle $near]]
  lappend clusters [list [llength $clusters] {*}$place depth {}]
  lassign $place cx cy
  set depth_distances [lmap point $core_points distances $depth_distances {
    lassign $point - px py
    lrange [lsort -real [linsert $distances end [expr {abs($px - $cx) + abs($py - $cy)}]]] 0 \
      [expr {$spare_flop_depth - 1}]
  }]
  # A register whose first cover is a lane cluster has no core_clk cluster within the radius
  # and needs two new ones: the loop goes on while each new cluster brings its farthest register
  # nearer to its last cluster, and stops on one that brings it no nearer.
  set far_after [expr {[llength [lindex $depth_distances $far]] < $spare_flop_depth ? Inf :
                       [lindex $depth_distances $far end]}]
  if {$far_after < $far_before} continue
  error [format "spare depth cover: register %s at (%.1f, %.1f) um, new cluster at (%.1f, %.1f) um" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
puts [format "core_clk registers %d, %d clusters added for a cover of depth %d" [llength $core_points] \
  [expr {[llength $clusters] - $before}] $spare_flop_depth]

# Protection
# The spare flops stay free until the tree is built, because the tree builder stops on a
# dont_touch flop whose clock pin it reconnects. Their clock gates carry dont_touch from here,
# as the design's own gates do, and the tree is built through them.
set spare_insts {}
set protected {}
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} continue
  lappend spare_insts $inst
  if {[[$inst getMaster] getName] ne $spare_flop} {
    lappend protected [$inst getName]
  }
}
set_dont_touch [get_cells $protected]
set_dont_touch [get_nets $spare_prefix*_tie*]
connect_supplies
puts [format "spare clusters %d, cells %d" [llength $clusters] [llength $spare_insts]]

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
  if {[string match $spare_prefix* [$inst getName]]} continue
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

# PORT BUFFERS AT THEIR PINS
# Timing-driven global placement keeps buffers that it chose, and one of them can take a port's
# net before buffer_ports runs, which then leaves that port alone: in the first run of release
# 4.1 the net of trk_data[24] reached such a buffer 1,082 um from its pin, and its Metal5 wire
# broke the antenna rule (ratio 567 against 200) on a net that no repair may touch. Each port's
# own buffer (the one load of an input, the driver of an output) moves to its pin, where
# buffer_ports puts its own, and legalization finds it a site. The clock ports and scan_en are
# left to the tree builder and to repair.
set core_box [$block getCoreArea]
set moved_port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in [concat core_clk $lane_clocks scan_en]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) > round(20 * $dbu)} {
    puts [format "port buffer %s of %s moved %.1f um to its pin" [$inst getName] [$bterm getName] \
      [expr {double(abs($old_x - $x) + abs($old_y - $y)) / $dbu}]]
    incr moved_port_buffers
  }
  $inst setLocation $x $y
}
puts "port buffers moved to their pins: $moved_port_buffers"

# Every net between a port and its buffer is kept as it is from here on, so that no repair takes
# the buffer off or puts its own in its place. In the first placement of release 4.0 (trial c1)
# setup repair here replaced the buffer of scan_in[1] by one of its own, which the tree stage's
# repair then removed, and sign-off failed the port without a buffer. The clock ports, whose
# nets the tree builder takes, and scan_en, whose net repair buffers with -case_ports, stay free.
set port_nets {}
foreach port [all_inputs] {
  if {[get_full_name $port] in [concat core_clk $lane_clocks scan_en]} continue
  lappend port_nets {*}[get_nets -of_objects $port]
}
foreach port [all_outputs] {
  lappend port_nets {*}[get_nets -of_objects $port]
}
set_dont_touch $port_nets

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
foreach inst [concat $bypass_flops $capture_flops] {
  $inst setPlacementStatus PLACED
}
# The spares stay FIRM, on the legal sites they were given. Released to the legalizer, a third
# of them moved and their blocks of three rows spread over five.
detailed_placement
check_placement -verbose

# SPARE FLOPS ON THE LANE CLOCKS
# For each lane of spare_lane_clocks, clusters are chosen to cover the lane's registers as placed,
# every scan flop whose clock traces to rx_clk<lane>, from the capture flops to the FIFO write
# logic: greedily, the cluster with a spare flop within spare_flop_reach of the most registers
# not yet covered, first among the lane's own clusters and then, for registers that these leave,
# among the clusters that no lane has taken. Each chosen cluster has its flops moved from its
# clock gate onto rx_clk<lane>, the port's net, from which the tree builder takes them as sinks
# of the lane's tree. The gate's output is left open. The flops stay on their tie nets: D, SCD,
# SCE and RESET_B low.
set flop_reach [expr {round($spare_flop_reach * $dbu)}]
set cluster_flops {}
foreach cluster $clusters {
  set index [lindex $cluster 0]
  set gated [$block findNet $spare_prefix${index}_clock]
  if {$gated eq "NULL"} { error "spare cluster $index has no clock net" }
  set flops {}
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $spare_flop} { lappend flops [$iterm getInst] }
  }
  if {[llength $flops] != [dict get $spare_cells $spare_flop]} {
    error "spare cluster $index has [llength $flops] flops behind its gate"
  }
  dict set cluster_flops $index $flops
}

# Registers of a clock as placed, {name x y}.
proc clock_registers {clock} {
  set registers {}
  dict for {inst source} $::domain {
    if {[lindex $source 0] eq $clock} {
      lappend registers [list [$inst getName] {*}[location $inst]]
    }
  }
  return $registers
}

# Indices (into registers) of the registers within reach of one of a cluster's spare flops.
proc flop_cover {index registers reach} {
  set places [lmap flop [dict get $::cluster_flops $index] { location $flop }]
  set covered {}
  set position 0
  foreach register $registers {
    foreach place $places {
      if {abs([lindex $register 1] - [lindex $place 0]) + abs([lindex $register 2] - [lindex $place 1]) <= $reach} {
        lappend covered $position
        break
      }
    }
    incr position
  }
  return $covered
}

set cluster_clocks {}
set lane_registers {}
set lane_left {}
foreach lane $spare_lane_clocks {
  set registers [clock_registers rx_clk$lane]
  if {![llength $registers]} { error "lane $lane: no scan flop traced to rx_clk$lane" }
  dict set lane_registers $lane $registers
  dict set lane_left $lane [lsearch -all [lrepeat [llength $registers] 1] 1]
}
# A cluster that no lane owns is taken for a lane only where every core_clk register within the
# bound of its spare flops keeps spare_flop_depth other clusters within the bound, so that the
# second cover of the core registers holds after the lanes are served. In run rel40a lane 0 took
# such a cluster and left g_lane[0].u_lane_rx.rd_data[0] with one cluster within the bound.
set core_registers [clock_registers core_clk]
set bound [expr {round($spare_bound * $dbu)}]
set core_cover {}
set core_count [lrepeat [llength $core_registers] 0]
foreach cluster $clusters {
  set index [lindex $cluster 0]
  set covered [flop_cover $index $core_registers $bound]
  dict set core_cover $index $covered
}
proc count_core_cover {} {
  set counts [lrepeat [llength $::core_registers] 0]
  dict for {index covered} $::core_cover {
    if {[dict exists $::cluster_clocks $index]} continue
    foreach position $covered { lset counts $position [expr {[lindex $counts $position] + 1}] }
  }
  return $counts
}
proc core_can_spare {index counts} {
  foreach position [dict get $::core_cover $index] {
    if {[lindex $counts $position] <= $::spare_flop_depth} { return 0 }
  }
  return 1
}

foreach phase {own other} {
  if {$phase eq "other"} {
    set core_count [count_core_cover]
  }
  foreach lane $spare_lane_clocks {
    set registers [dict get $lane_registers $lane]
    set left [dict get $lane_left $lane]
    while {[llength $left]} {
      set best {}
      set best_covered {}
      foreach cluster $clusters {
        lassign $cluster index - - reason unit
        if {[dict exists $cluster_clocks $index]} continue
        if {$phase eq "own" && ($reason ne "lane" || $unit ne "g_lane\[$lane\]")} continue
        if {$phase eq "other" && ![core_can_spare $index $core_count]} continue
        set covered [flop_cover $index [lmap position $left { lindex $registers $position }] $flop_reach]
        if {[llength $covered] > [llength $best_covered]} {
          set best $index
          set best_covered $covered
        }
      }
      if {$best eq ""} break
      dict set cluster_clocks $best rx_clk$lane
      if {$phase eq "other"} {
        foreach position [dict get $core_cover $best] {
          lset core_count $position [expr {[lindex $core_count $position] - 1}]
        }
      }
      set taken [lmap position $best_covered { lindex $left $position }]
      set left [lmap position $left {
        if {$position in $taken} continue
        set position
      }]
    }
    dict set lane_left $lane $left
  }
}

foreach lane $spare_lane_clocks {
  set left [dict get $lane_left $lane]
  if {[llength $left]} {
    lassign [lindex [dict get $lane_registers $lane] [lindex $left 0]] name x y
    error [format "lane %d: %d registers beyond %.0f um of every cluster left, such as %s at (%.1f, %.1f) um" \
      $lane [llength $left] $spare_flop_reach $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

set lane_net_of {}
foreach lane $spare_lane_clocks {
  set lane_net [[$block findBTerm rx_clk$lane] getNet]
  if {$lane_net eq "NULL"} { error "lane $lane: rx_clk$lane has no net" }
  dict set lane_net_of rx_clk$lane $lane_net
}
dict for {index clock} $cluster_clocks {
  set prefix $spare_prefix$index
  set gate [$block findInst ${prefix}_[string map {sg13g2_ {}} $spare_clock_gate]_0]
  set gated [$block findNet ${prefix}_clock]
  if {$gate eq "NULL"} { error "spare cluster $index has no clock gate" }
  foreach flop [dict get $cluster_flops $index] {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect [dict get $lane_net_of $clock]
  }
  $gate setDoNotTouch 0
  [$gate findITerm GCLK] disconnect
  $gate setDoNotTouch 1
  odb::dbNet_destroy $gated
}

# Farthest register of a list {name x y} from the spare flops of some clusters, and the
# register that sets it.
proc farthest_register {registers indices} {
  set places {}
  foreach index $indices {
    foreach flop [dict get $::cluster_flops $index] { lappend places [location $flop] }
  }
  set worst -1
  set worst_name {}
  foreach register $registers distance [nearest_distances $registers $places] {
    if {$distance > $worst} {
      set worst $distance
      set worst_name [lindex $register 0]
    }
  }
  list [expr {double($worst) / $::dbu}] $worst_name
}

foreach lane $spare_lane_clocks {
  set indices [lsort -integer [lmap {index clock} $cluster_clocks {
    if {$clock ne "rx_clk$lane"} continue
    set index
  }]]
  lassign [farthest_register [dict get $lane_registers $lane] $indices] far far_name
  puts [format "lane %d: clusters %s on rx_clk%d, %d registers, farthest %.1f um from a spare flop on its clock (%s)" \
    $lane [join [lmap index $indices { string cat $spare_prefix $index }] {, }] $lane \
    [llength [dict get $lane_registers $lane]] $far $far_name]
}

# The core registers from their nearest and second nearest cluster with spare flops on core_clk.
set core_registers [clock_registers core_clk]
set core_indices [lmap cluster $clusters {
  if {[dict exists $cluster_clocks [lindex $cluster 0]]} continue
  lindex $cluster 0
}]
set core_places [lmap index $core_indices {
  lmap flop [dict get $cluster_flops $index] { location $flop }
}]
set first_worst 0
set second_worst 0
set second_name {}
foreach register $core_registers {
  lassign $register name rx ry
  set best {}
  foreach places $core_places {
    set nearest Inf
    foreach place $places {
      set nearest [expr {min($nearest, abs($rx - [lindex $place 0]) + abs($ry - [lindex $place 1]))}]
    }
    lappend best $nearest
  }
  lassign [lsort -real $best] first second
  set first_worst [expr {max($first_worst, $first)}]
  if {$second > $second_worst} {
    set second_worst $second
    set second_name $name
  }
}
puts [format "core_clk: %d clusters, %d registers, farthest %.1f um from a spare flop on its clock, %.1f um from the second cluster (%s)" \
  [llength $core_indices] [llength $core_registers] [expr {double($first_worst) / $dbu}] \
  [expr {double($second_worst) / $dbu}] $second_name]

# SPARE LIST
# A tile or cover cluster serves the unit of most registers within spare_unit_reach of it. The
# last column is the clock of the cluster's spare flops.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]] && ![string match $spare_prefix* $name]} {
    lappend registers [list {*}[location $inst] [unit_of $name]]
  }
}

proc nearby_unit {x y} {
  set reach [expr {round($::spare_unit_reach * $::dbu)}]
  set counts {}
  set nearest {}
  set nearest_distance Inf
  foreach register $::registers {
    lassign $register rx ry unit
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance <= $reach} {
      dict incr counts $unit
    }
    if {$distance < $nearest_distance} {
      set nearest $unit
      set nearest_distance $distance
    }
  }
  if {![dict size $counts]} {
    return $nearest
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]] 0
}

set spare_places {}
foreach inst $spare_insts {
  regexp "^$spare_prefix\\d+" [$inst getName] cluster
  dict lappend spare_places $cluster [location $inst]
}
set file [open $out/spares.txt w]
puts $file [format "%-9s %9s %9s %-16s %-7s %s" #cluster x y unit reason clock]
foreach cluster $clusters {
  lassign $cluster index - - reason unit
  lassign [middle [dict get $spare_places $spare_prefix$index]] x y
  if {$unit eq ""} {
    set unit [nearby_unit $x $y]
  }
  set clock [expr {[dict exists $cluster_clocks $index] ? [dict get $cluster_clocks $index] : "core_clk"}]
  puts $file [format "%-9s %9.2f %9.2f %-16s %-7s %s" $spare_prefix$index [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $unit $reason $clock]
}
close $file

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

