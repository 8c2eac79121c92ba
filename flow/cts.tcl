source flow/settings.tcl
set stage cts
set out $build_dir/$stage
file mkdir $out

read_corner_libraries
read_db $build_dir/place/$top.odb
read_sdc $func_sdc
source $rc_script
set_corner_rc
set_dont_use $dont_use_cells

# UNIT ROOTS
# Each unit's register and clock gate pins get a buffer of their own, from which the tree grows
# one branch for the unit. Split by place alone, a unit that lies across two upper branches
# spreads at the fast corner, because the tree balances its branches at the slow corner only.
# insert_buffer refuses loads under dont_touch, which the clock gates carry from placement, so
# it is lifted for the insertion.
set block [ord::get_db_block]
set unit_sinks [dict create]
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [string match $spare_prefix* [$inst getName]]} continue
  dict lappend unit_sinks [lindex [split [$inst getName] .] 0] $iterm
}

# A spare clock gate joins the root of the unit whose clock pin lies nearest to it. Left on the
# upper tree, the 92 gates spread over the core changed the balance between the unit roots at the
# fast corner, and the layout took 2,926 hold cells.
set sink_places {}
dict for {unit iterms} $unit_sinks {
  foreach iterm $iterms {
    lappend sink_places [list $unit {*}[[$iterm getInst] getLocation]]
  }
}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match $spare_prefix* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set nearest {}
  set best Inf
  foreach place $sink_places {
    set distance [expr {abs([lindex $place 1] - $x) + abs([lindex $place 2] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [lindex $place 0]
    }
  }
  dict lappend unit_sinks $nearest $iterm
}

unset_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
dict for {unit iterms} $unit_sinks {
  if {[llength $iterms] <= $cts_cluster_size} continue
  set pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  set locations [lmap iterm $iterms { [$iterm getInst] getLocation }]
  set middle [expr {[llength $iterms] / 2}]
  set place [lmap axis {0 1} {
    $block dbuToMicrons [lindex [lsort -integer [lmap location $locations { lindex $location $axis }]] $middle]
  }]
  set name unit_clock_[regsub -all {\W} $unit _]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pins] -location $place \
    -buffer_name $name -net_name $name
}
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# The roots are kept under dont_touch, because the tree builder otherwise copies a heavily loaded
# root and hangs the copy on another upper branch, which splits the unit again. In run rel21 the
# matcher's copy took 20 of its 32 entry gates to a second top-level leaf.
set_dont_touch [get_cells unit_clock_*]

# CLOCK TREES
# One call builds all five trees. The lanes hold no clock gate, and their capture flops share
# leaf buffers beside the lane pins, so the skew limit of the core serves them too. The spare
# flops of the clusters chosen for each lane hang on the lane's clock net from placement on
# (spare_lane_clocks) and are built into its tree as plain sinks.
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew_core
report_cts -out_file $out/cts.rpt

# SPARE FLOPS
# Every spare flop, behind its cluster's gate or on a lane clock, is kept out of every repair
# from here on, as the other spares are from placement on.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] getName] eq $spare_flop} {
    lappend spare_flops [$inst getName]
  }
}
set_dont_touch [get_cells $spare_flops]

# FIFO READ CLOCKS
# The FIFO read data leaves the macro about 7 ns after B_CLK at the slow corner, so each B_CLK
# is moved up its branch by a few levels to clock the read port earlier, and the buffers that
# are left without a load are removed. The pin then gets a buffer of its own beside the driver
# of its new net. Hung on that net directly, the long wire to the macro slowed the net and made
# the FIFO read registers under it up to 0.37 ns late.
set read_clocks {}
foreach inst [$block getInsts] {
  if {![string match $early_clock_macros [$inst getName]]} continue
  set pin [$inst findITerm $early_clock_pin]
  set net [$pin getNet]
  for {set level 0} {$level < $early_clock_levels} {incr level} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  $pin disconnect
  $pin connect $net
  set place {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set place [list -location [lmap coordinate [[$iterm getInst] getLocation] { $block dbuToMicrons $coordinate }]]
    }
  }
  lappend read_clocks [$inst getName]/$early_clock_pin $place
}

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    if {![string match clknet_* [$output getName]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}

foreach {pin place} $read_clocks {
  insert_buffer -buffer_cell $early_clock_buffer -load_pins [get_pins $pin] {*}$place \
    -buffer_name fifo_read_clock -net_name fifo_read_clock
}

# SRAM CLOCK PINS
# The tree builder gives each single-port SRAM clock pin a leaf buffer of its own, hung several
# levels above the leaves of the registers, and keeps the pin there as long as the whole tree
# stays within -max_skew, which leaves it about 0.5 ns ahead of the registers. Delay cells
# bring these pins and the moved read clocks into the window of the registers.
estimate_parasitics -placement
balance_sram_clocks {estimate_parasitics -placement}

# PORT BUDGETS
# The port delays count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# REPAIR
# The last gasp of setup repair is left out, because it moves clock arrivals and the tree must
# keep its skew.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_last_gasp
repair_hold

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corners $out/timing.rpt "constraints $func_sdc, clocks propagated, placement parasitics"
report_clock_tree $out/clocks.rpt
report_design_area > $out/area.rpt

write_db $out/$top.odb
write_def $out/$top.def

# A missed clock target stays in clocks.rpt and fails the clock report among
# the project's own checks, so the rest of the flow still reaches sign-off.
