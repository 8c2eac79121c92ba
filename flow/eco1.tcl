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

global_route -start_incremental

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
proc legalize {} {
  detailed_placement
}

set eco_place_density 0.8
global_placement -incremental -density $eco_place_density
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
proc repair_misses {misses} {
  if {"design" in $misses} {
    repair_design
  }
  if {"max" in $misses} {
    repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_last_gasp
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
# The parasitics are those extracted from the release. Nets of the patch have none yet, so
# their wire load is left out until the first extraction after routing.
set nets [eco_nets]
restrict_repairs $nets
set misses [concat [electrical_misses] [corner_misses 0.0]]
note "func before routing, misses: [expr {[llength $misses] ? $misses : "none"}]"
repair_design
repair_misses [lsearch -all -inline -not $misses design]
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
# The touched nets lose their wires, and the router takes them up again from the global route.
set rerouted_nets {}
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
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::detail_bottom_layer -top_routing_layer $::detail_top_layer \
    -output_drc $::out/drc.rpt -verbose 1
  filler_placement $::fill_cells
  connect_supplies
  check_placement -verbose
  return $destroyed
}

note "wires destroyed on [reroute $nets] of [dict size $nets] touched nets"

# REPAIR ROUNDS
# As in the release's hold stage: functional rounds first, then scan shift, each on extracted
# wires, each rerouting what it changed. Only the ECO nets may change.
set eco_rounds 2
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
    global_route -start_incremental
    set nets [eco_nets]
    restrict_repairs $nets
    repair_misses $misses
    release_repairs
    legalize
    set nets [eco_nets]
    note "$mode round $round: wires destroyed on [reroute $nets] of [dict size $nets] ECO nets"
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
write_db $out/$top.odb
write_def $out/$top.def
set file [open $out/eco_nets.txt w]
puts $file [join [lsort [dict keys $rerouted_nets]] \n]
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
