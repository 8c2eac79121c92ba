source flow/settings.tcl
set eco_dir $build_dir/eco1
set out $eco_dir/final
file mkdir $out

read_corner_libraries
read_db $build_dir/final/$top.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_corner_rc
set_dont_use $dont_use_cells
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_layers -clock $clock_trunk_layers

set db [ord::get_db]
set block [ord::get_db_block]

set report [open $out/eco1.rpt w]
close $report
proc note {text} {
  set report [open $::out/eco1.rpt a]
  puts $report $text
  close $report
  puts $text
}

# START STATE
# Every cell but fill, with its master and place, to count what the patch and the repairs
# change. Fill goes out now and comes back at the end.
read_corner_parasitics $out
report_corners $out/start_func.rpt "constraints $func_sdc, extracted parasitics of the release database"
remove_fillers

# Latest core_clk arrival under each clock net that drives registers, and over the whole tree,
# at each corner, so that new leaf buffers go where the tree is early.
set leaf_latest {}
set tree_latest {}
foreach corner [dict keys $corner_libs] {
  set latest 0.0
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
    set latency [sink_latency $pin core_clk $corner]
    if {$latency eq ""} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $leaf_latest $corner $net] || $latency > [dict get $leaf_latest $corner $net]} {
      dict set leaf_latest $corner $net $latency
    }
    set latest [expr {max($latest, $latency)}]
  }
  dict set tree_latest $corner $latest
}
note "core_clk latest arrival of the release: [dict get $tree_latest slow] ns slow, [dict get $tree_latest fast] ns fast"

set start_cells {}
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}$location [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Release cells stay locked until the database is written, so that neither the repairs nor
# legalization move them.
set locked_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked_cells [$inst getName] 1
  }
}

# FUNCTIONAL PATCH
# Lines of the patch: net NAME, cell NAME MASTER X Y KIND, disconnect INST PIN,
# connect INST PIN NET, remove INST and touched NET. New flops become scan flops here.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "patch names a missing instance $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "patch names a missing net $name" }
  return $net
}

set file [open $eco_dir/patch/patch.txt]
set patch_lines [split [string trimright [read $file]] \n]
close $file
set new_cells {}
set patch_touched {}
set removed_nets {}
foreach line $patch_lines {
  set words [split $line " "]
  switch [lindex $words 0] {
    net - clocknet {
      if {[$block findNet [lindex $words 1]] ne "NULL"} { error "net [lindex $words 1] exists already" }
      set net [odb::dbNet_create $block [lindex $words 1]]
      if {[lindex $words 0] eq "clocknet"} {
        $net setSigType CLOCK
      }
    }
    cell {
      lassign $words - name master x y kind
      if {$kind eq "flop"} {
        set master [dict get $scan_swap $master]
      }
      set cell_master [$db findMaster $master]
      if {$cell_master eq "NULL"} { error "no master $master" }
      set inst [odb::dbInst_create $block $cell_master $name]
      $inst setLocation [expr {$x - [$cell_master getWidth] / 2}] [expr {$y - [$cell_master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend new_cells $inst
    }
    disconnect {
      [[find_inst [lindex $words 1]] findITerm [lindex $words 2]] disconnect
    }
    connect {
      set iterm [[find_inst [lindex $words 1]] findITerm [lindex $words 2]]
      if {$iterm eq "NULL"} { error "no pin [lindex $words 2] on [lindex $words 1]" }
      $iterm connect [find_net [lindex $words 3]]
    }
    remove {
      set inst [find_inst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set removed_nets [[$iterm getNet] getName] 1 }
      }
      odb::dbInst_destroy $inst
    }
    touched {
      dict set patch_touched [lindex $words 1] 1
    }
    default {
      error "unknown patch line: $line"
    }
  }
}

# Nets of removed cells that nothing uses any more go too.
set dead_nets 0
foreach name [dict keys $removed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
connect_supplies

# Every new flop must be a scan flop on a clock, with its scan pins wired.
foreach inst $new_cells {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
  foreach pin {CLK D SCD SCE RESET_B Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      error "new flop [$inst getName] has no net on $pin"
    }
  }
}

# PLACEMENT
# New cells start at the middle of what they connect to, which heaps whole cones on one spot.
# Legalized from there, over 800 of them moved more than 12 rows (up to 190 um) and setup
# missed by 1.6 ns after routing. An incremental global placement among the locked release
# cells spreads them first. Only a density of 0.8 was tried.
#
# Release wiring on Metal1, Via1 and Metal2 over a free site blocks the pins of a new cell
# there, and the router would then move release nets to reach them. Such sites are filled with
# locked one-site blockers while the new cells are legalized. A site gets level 2 under Metal1
# or Via1 and level 1 under Metal2 alone.
set wiring_levels {Metal1 2 Via1 2 Metal2 1}

proc mark_box {name layer x1 y1 x2 y2} {
  upvar #0 $name marks
  if {![dict exists $::wiring_levels $layer]} return
  set level [dict get $::wiring_levels $layer]
  lassign $::grid x0 y0 width height
  for {set row [expr {($y1 - $y0) / $height}]} {$row <= ($y2 - 1 - $y0) / $height} {incr row} {
    for {set site [expr {($x1 - $x0) / $width}]} {$site <= ($x2 - 1 - $x0) / $width} {incr site} {
      if {![info exists marks($row,$site)] || $marks($row,$site) < $level} { set marks($row,$site) $level }
    }
  }
}

proc mark_release_wiring {skipped} {
  set core [$::block getCoreArea]
  set site [[lindex [$::block getRows] 0] getSite]
  set ::grid [list [$core xMin] [$core yMin] [$site getWidth] [$site getHeight]]
  lassign $::grid x0 y0 width height
  array unset ::row_spans
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend ::row_spans([expr {([$box yMin] - $y0) / $height}]) \
      [expr {([$box xMin] - $x0) / $width}] [expr {([$box xMax] - $x0) / $width - 1}] [$row getOrient]
  }
  array unset ::dirty_sites
  set shape [odb::dbShape]
  set items [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $skipped [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $items begin $wire
    while {[$items next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          mark_box ::dirty_sites [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      } else {
        mark_box ::dirty_sites [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# Blockers on every free site under release wiring of the level given or higher.
proc place_blockers {level} {
  lassign $::grid x0 y0 width height
  array unset taken
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set row [expr {([$box yMin] - $y0) / $height}]} {$row <= ([$box yMax] - 1 - $y0) / $height} {incr row} {
      for {set site [expr {([$box xMin] - $x0) / $width}]} {$site <= ([$box xMax] - 1 - $x0) / $width} {incr site} {
        set taken($row,$site) 1
      }
    }
  }
  array unset near
  foreach key [array names ::dirty_sites] {
    if {$::dirty_sites($key) >= $level && ![info exists taken($key)]} { set near($key) 1 }
  }
  set master [$::db findMaster sg13g2_fill_1]
  set blockers {}
  foreach key [array names near] {
    lassign [split $key ,] row site
    if {![info exists ::row_spans($row)]} continue
    foreach {first last orient} $::row_spans($row) {
      if {$site < $first || $site > $last} continue
      set inst [odb::dbInst_create $::block $master eco_blocker_${row}_$site]
      $inst setOrient $orient
      $inst setLocation [expr {$x0 + $site * $width}] [expr {$y0 + $row * $height}]
      $inst setPlacementStatus LOCKED
      lappend blockers $inst
    }
  }
  return $blockers
}

# A cell that the blockers push further than this goes back and may take a site under release
# Metal2, where only its own pin access is at risk, rather than lose timing on a long wire.
set blocked_reach 20.0

proc legalize {} {
  set starts {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set starts [$inst getName] [$inst getLocation] }
  }
  set blockers [place_blockers 1]
  detailed_placement
  foreach inst $blockers { odb::dbInst_destroy $inst }

  set reach [expr {$::blocked_reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set far {}
  dict for {name start} $starts {
    lassign [[$::block findInst $name] getLocation] x y
    if {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1]) > $reach} { dict set far $name 1 }
  }
  if {[dict size $far]} {
    dict for {name start} $starts {
      set inst [$::block findInst $name]
      if {[dict exists $far $name]} {
        $inst setLocation {*}$start
      } else {
        $inst setPlacementStatus LOCKED
      }
    }
    set blockers [place_blockers 2]
    detailed_placement
    foreach inst $blockers { odb::dbInst_destroy $inst }
    dict for {name -} $starts {
      [$::block findInst $name] setPlacementStatus PLACED
    }
  }
  note "legalized [dict size $starts] cells, [dict size $far] of them again beside release Metal1 and Via1 alone"
}

# Global placement sees the blockers too, so that it spreads the new cells over clean sites.
mark_release_wiring $patch_touched
set eco_place_density 0.8
set blockers [place_blockers 1]
global_placement -incremental -density $eco_place_density
foreach inst $blockers { odb::dbInst_destroy $inst }
legalize
source flow/eco1_clock.tcl

# ECO NETS
# Nets of the patch and of any cell that is not in the release. Repairs may only change these,
# and the router reroutes them.
proc eco_nets {} {
  set nets $::patch_touched
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

# Repairs see every release cell and every other net as dont_touch. Clock nets and new
# leaf buffers stay dont_touch even where a new flop joined them.
proc restrict_repairs {nets} {
  foreach inst [$::block getInsts] {
    set fixed [dict exists $::start_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set fixed 1
      }
    }
    $inst setDoNotTouch $fixed
  }
  foreach net [$::block getNets] {
    set free [expr {[dict exists $nets [$net getName]] && [$net getSigType] ne "CLOCK"
      && ![string match clknet_* [$net getName]]}]
    $net setDoNotTouch [expr {!$free}]
  }
}

proc release_repairs {} {
  foreach inst [$::block getInsts] { $inst setDoNotTouch 0 }
  foreach net [$::block getNets] { $net setDoNotTouch 0 }
  set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
}

proc electrical_misses {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
  expr {$count ? [list design] : {}}
}

# Setup repair keeps the logic and the clock tree as they are. Hold may not take setup below
# the worst slack that it finds, or below 0.
proc repair_misses {misses setup_floor} {
  if {"design" in $misses} {
    repair_design
  }
  if {"max" in $misses} {
    repair_timing -setup -setup_margin $setup_floor -skip_pin_swap -skip_last_gasp
  }
  if {"min" in $misses} {
    repair_hold
  }
}

# CHANGE FIGURES
# Release cells that are gone, resized or moved, and cells that are new, fill aside.
proc change_figures {} {
  set added 0
  set present {}
  set resized 0
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match *fill* [[$inst getMaster] getName]]} continue
    if {![dict exists $::start_cells $name]} {
      incr added
      continue
    }
    dict set present $name 1
    lassign [dict get $::start_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
  }
  set removed [expr {[dict size $::start_cells] - [dict size $present]}]
  list added $added removed $removed resized $resized moved $moved
}

# FUNCTIONAL REPAIR
# Nets of the patch have no extracted parasitics, so repair before routing runs on placement
# estimates of every net, to the release's setup margin.
set nets [eco_nets]
restrict_repairs $nets
estimate_parasitics -placement
set misses [concat [electrical_misses] [corner_misses]]
note "func before routing, misses: [expr {[llength $misses] ? $misses : "none"}]"
repair_design
repair_misses [lsearch -all -inline -not $misses design] $setup_margin
release_repairs
legalize

# PRE-ROUTE FIGURES
set nets [eco_nets]
set figures [change_figures]
set report [open $out/preroute.rpt w]
puts $report "Changes before routing, against $build_dir/final/$top.odb"
dict for {key value} $figures {
  puts $report [format "cells_%-10s %6d" $key $value]
}
puts $report [format "%-16s %6d" nets_touched [dict size $nets]]
puts $report [format "%-16s %6d" nets_new [llength [lmap name [dict keys $nets] { if {[dict exists $start_nets $name]} continue; set name }]]]
puts $report [format "%-16s %6d" nets_removed $dead_nets]
close $report
note [read [open $out/preroute.rpt]]
if {[dict get $figures moved] || [dict get $figures resized]} {
  error "release cells were moved or resized: $figures"
}

# ROUTING
# The router moves neighbours to make way for new wires, and no net setting stops it. So every
# release net that the ECO leaves alone is held: its wire is set aside, its shapes stand in as
# special wiring, which the router only avoids, and the wire goes back after routing. Where
# held wiring leaves a pin of an ECO net no way in, the router stops with violations there, and
# only the held nets at those markers are released and routed again.
set rerouted_nets {}
set released_nets {}
set release_rounds 6
set route_layer_order {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}

set held_bin 10000

proc bin_box {name x1 y1 x2 y2} {
  for {set x [expr {$x1 / $::held_bin}]} {$x <= $x2 / $::held_bin} {incr x} {
    for {set y [expr {$y1 / $::held_bin}]} {$y <= $y2 / $::held_bin} {incr y} {
      lappend ::held_bins($x,$y) $name
    }
  }
}

proc hold_nets {free} {
  array unset ::held_bins
  set held {}
  set shape [odb::dbShape]
  set items [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $items begin $wire
    while {[$items next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      bin_box [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] $wire
  }
  return $held
}

proc free_held_net {name} {
  set net [$::block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}

proc restore_nets {held} {
  dict for {name wire} $held {
    free_held_net $name
    $wire attach [$::block findNet $name]
  }
}

# Held nets with a shape on the layer of a violation, or on the layers next to it, within reach of its box. The
# report names held nets only as fixed metal, so they are found by place. A violation that stays
# after its held neighbours were released lies where a pin can only be reached through held wiring
# further off, so the reach grows each round that the violation is seen again, about one micron.
set release_reach {400 1500 3000 6000}

proc nets_at_violations {file held} {
  set names {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set pattern {bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)}
  foreach {- x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    set key [format "%s %.0f %.0f" $layer $x1 $y1]
    set seen [expr {[info exists ::violations_seen($key)] ? $::violations_seen($key) : 0}]
    set ::violations_seen($key) [expr {$seen + 1}]
    set reach [lindex $::release_reach [expr {min($seen, [llength $::release_reach] - 1)}]]
    set x1 [expr {round($x1 * $units) - $reach}]
    set y1 [expr {round($y1 * $units) - $reach}]
    set x2 [expr {round($x2 * $units) + $reach}]
    set y2 [expr {round($y2 * $units) + $reach}]
    set index [lsearch $::route_layer_order $layer]
    set layers [lrange $::route_layer_order [expr {max(0, $index - 2)}] [expr {$index + 2}]]
    set candidates {}
    for {set x [expr {$x1 / $::held_bin}]} {$x <= $x2 / $::held_bin} {incr x} {
      for {set y [expr {$y1 / $::held_bin}]} {$y <= $y2 / $::held_bin} {incr y} {
        if {[info exists ::held_bins($x,$y)]} { foreach name $::held_bins($x,$y) { dict set candidates $name 1 } }
      }
    }
    set found {}
    foreach name [dict keys $candidates] {
      if {![dict exists $held $name] || [dict exists $names $name]} continue
      foreach swire [[$::block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            set box_layers [lmap each [$via getBoxes] { [$each getTechLayer] getName }]
          } else {
            set box_layers [list [[$box getTechLayer] getName]]
          }
          if {[llength [lmap each $box_layers { expr {$each in $layers ? 1 : [continue]} }]]} {
            dict set names $name 1
            dict set found $name 1
          }
        }
      }
    }
    note [format "  site %s, reach %.1f um: %s" $key [expr {$reach / double($units)}] \
      [expr {[dict size $found] ? [join [dict keys $found]] : "no held net"}]]
  }
  return [dict keys $names]
}

set held_route_iterations 5

proc route_nets {iterations} {
  global_route -allow_congestion
  detailed_route -bottom_routing_layer $::detail_bottom_layer -top_routing_layer $::detail_top_layer \
    -output_drc $::out/drc.rpt -verbose 1 -droute_end_iter $iterations
}

proc reroute {nets} {
  set ::rerouted_nets [dict merge $::rerouted_nets $nets]
  set destroyed 0
  dict for {name -} $nets {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  set held [hold_nets $nets]
  note "held [dict size $held] nets"
  route_nets $::held_route_iterations
  array unset ::violations_seen
  for {set round 1} {$round <= $::release_rounds} {incr round} {
    set handle [open $::out/drc.rpt]
    set violations [regexp -all {violation type:} [read $handle]]
    close $handle
    if {!$violations} break
    set names [nets_at_violations $::out/drc.rpt $held]
    note "release round $round: $violations violations, [llength $names] held nets near them"
    if {![llength $names]} break
    foreach name $names {
      free_held_net $name
      odb::dbWire_destroy [dict get $held $name]
      dict unset held $name
      dict set ::released_nets $name 1
      dict set ::rerouted_nets $name 1
    }
    route_nets $::held_route_iterations
  }
  restore_nets $held
  filler_placement $::fill_cells
  connect_supplies
  check_placement -verbose
  return $destroyed
}

note "wires destroyed on [reroute $nets] of [dict size $nets] touched nets"

# REPAIR ROUNDS
# As in the release's hold stage: functional rounds first, then scan shift, each on extracted
# wires. Only the ECO nets may change, and only the cells that a round adds, resizes or moves
# are legalized again and have their nets rerouted.
set eco_rounds 2

proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

proc changed_cells {before} {
  set changed {}
  dict for {name state} [cell_states] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend changed $name }
  }
  return $changed
}

proc legalize_changed {before} {
  set changed [changed_cells $before]
  set locked {}
  dict for {name state} $before {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || $name in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  legalize
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Nets of the cells that a round changed, and nets that the repair left without wires.
proc changed_nets {before} {
  set nets {}
  foreach name [changed_cells $before] {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}
foreach mode {func shift} {
  if {$mode eq "shift"} {
    set_mode shift
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]
  }
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    read_corner_parasitics $out
    report_corners $out/${mode}_check_$round.rpt "constraints of $mode, extracted parasitics before round $round"
    set misses [concat [corner_misses 0.0] [electrical_misses]]
    note "$mode round $round, misses before: [expr {[llength $misses] ? $misses : "none"}]"
    if {![llength $misses]} break
    remove_fillers
    set before [cell_states]
    restrict_repairs [eco_nets]
    repair_misses $misses 0.0
    release_repairs
    legalize_changed $before
    set nets [changed_nets $before]
    note "$mode round $round: wires destroyed on [reroute $nets] of [dict size $nets] nets of changed cells"
  }
}

# RESULT
foreach inst [$block getInsts] {
  if {[dict exists $locked_cells [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
set figures [change_figures]
note "after routing and repair: $figures"

# New cells on sites under release wiring, from the marks taken before placement.
lassign $grid x0 y0 width height
set under {1 0 2 0}
set placed 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [string match *fill* [[$inst getMaster] getName]]} continue
  incr placed
  set box [$inst getBBox]
  set level 0
  for {set row [expr {([$box yMin] - $y0) / $height}]} {$row <= ([$box yMax] - 1 - $y0) / $height} {incr row} {
    for {set site [expr {([$box xMin] - $x0) / $width}]} {$site <= ([$box xMax] - 1 - $x0) / $width} {incr site} {
      if {[info exists dirty_sites($row,$site)]} { set level [expr {max($level, $dirty_sites($row,$site))}] }
    }
  }
  if {$level} { dict incr under $level }
}
note "new cells: $placed, under release Metal2: [dict get $under 1], under release Metal1 or Via1: [dict get $under 2]"
write_db $out/$top.odb
write_def $out/$top.def
set file [open $out/eco_nets.txt w]
puts $file [join [lsort [dict keys $rerouted_nets]] \n]
close $file
set file [open $out/released_nets.txt w]
puts $file [join [lsort [dict keys $released_nets]] \n]
close $file
write_verilog -remove_cells $fill_cells $out/$top.v

set gds_layouts [concat [list $platform_dir/gds/sg13g2_stdcell.gds] \
  [lmap master $sram_masters { string cat $sram_dir/gds/$master.gds }]]
exec strm2gds \
  --lefdef-map=$platform_dir/sg13g2.map \
  --lefdef-no-implicit-lef \
  --lefdef-lefs=[join [concat [list $tech_lef $cell_lef] $macro_lefs] ,] \
  --lefdef-lef-layouts=[join $gds_layouts ,] \
  --lefdef-dont-produce-regions \
  --lefdef-dont-produce-placement-blockages \
  $out/$top.def $out/$top.gds >@ stdout 2>@ stderr

# CHECKS
check_placement -verbose
check_antennas -report_file $out/antenna.rpt
drt::check_drc -output_file $out/drc_final.rpt
