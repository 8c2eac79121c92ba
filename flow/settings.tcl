# RUN
set top roi_engine
set build_dir [expr {[info exists ::env(ROI_BUILD)] ? $::env(ROI_BUILD) : "build"}]
set threads [expr {[info exists ::env(ROI_THREADS)] ? $::env(ROI_THREADS) : 8}]
set_thread_count $threads

# KIT
# Cells and the technology come from the platform folder, as at sign-off. The SRAM views come
# from the kit's own SRAM folder: the platform's copies of the single-port Liberty files give
# DOUT a max_capacitance of 6.4e-14 pF, which no driver meets and which repair would answer
# with a buffer on every read data pin.
set platform_dir [expr {[info exists ::env(ROI_PLATFORM)] ? $::env(ROI_PLATFORM) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set sram_dir [expr {[info exists ::env(ROI_SRAM)] ? $::env(ROI_SRAM) : "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram"}]
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_corner slow_1p08V_125C
set cell_libs [list $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib]
set rc_script $platform_dir/setRC.tcl

set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set macro_lefs [lmap master $sram_masters { string cat $sram_dir/lef/$master.lef }]
set macro_libs [lmap master $sram_masters { string cat $sram_dir/lib/${master}_$slow_corner.lib }]

# DESIGN INPUTS
set netlist [expr {[info exists ::env(ROI_NETLIST)] ? $::env(ROI_NETLIST) : "$build_dir/synth/$top.v"}]
set func_sdc [expr {[info exists ::env(ROI_SDC)] ? $::env(ROI_SDC) : "constraints/roi_engine_func.sdc"}]

# FLOORPLAN
set target_utilization 0.53
set die_aspect 2.0                     ;# width over height
set core_margin_x 10.08                ;# 21 sites
set core_margin_y 11.34                ;# 3 rows
set site CoreSite
set site_width 0.48
set row_height 3.78
set route_pitch_x 0.48
set route_pitch_y 0.42
set signal_layers Metal1-Metal5

# Width and height of the die. Release 4.0 takes a 2:1 outline of at most 2,913,800 um2 (80%
# of release 3.0's 2,699.04 x 1,349.46 um): 313 rows and 4,982 sites inside the margins. Empty,
# the die is sized again at every run from the target utilization.
set frozen_die {2411.52 1205.82}

# MACROS
# Every SRAM has its signal pins on the south edge of its LEF (Metal2) and its supply pins on
# Metal4. A stack holds a flipped macro (MX, pins up) under an upright one (R0, pins down), so
# that both face the channel between them.
set macro_halo 10.0
set back_gap 20.0                      ;# between the pinless edges of two stacks
set north_band 120.0                   ;# kept free of macros for the bypass bus
set east_corridor 40.0                 ;# east of the event banks, for wires along the edge
set west_corridor 20.16                ;# west of the ROI banks (42 sites), for wires round their west end
set mouth_keepout 50.0                 ;# soft blockage in front of each FIFO channel's mouth

# Each stack: name, master, instance pattern, pattern of the index in the name, indices from the
# bottom up, place, channel width (pin edge to pin edge) and what the channel holds. A FIFO
# channel holds its two lanes' write logic and read registers. The bank channels are soft
# blockages, which global placement leaves to the wires at their mouths while legalization can
# still put repair and hold buffers there.
set macro_stacks {
  {fifo_west  RM_IHPSG13_2P_512x32_c2_bm_bist {*u_lane_rx*u_fifo*u_macro}   {g_lane\W*(\d+)} {0 1} south_west      90.0  cells}
  {fifo_east  RM_IHPSG13_2P_512x32_c2_bm_bist {*u_lane_rx*u_fifo*u_macro}   {g_lane\W*(\d+)} {2 3} south_east      90.0  cells}
  {roi_bank   RM_IHPSG13_1P_256x48_c2_bm_bist {*u_roi_merge*u_bank?*u_macro}  {u_bank(\d+)}     {0 1} above_fifo_west 100.0 routing}
  {event_bank RM_IHPSG13_1P_512x64_c2_bm_bist {*u_reassembly*u_bank?*u_macro} {u_bank(\d+)}     {0 1} north_east      125.0 cells}
}

# PINS
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_spacing_tracks 2
# Release 4.0 placed its pins by the groups below, with no frozen list. Each pin keeps the edge
# and the order along it of release 3.0, whose pins are release 2.0's (reference list). From
# release 4.1 every signal pin is put back at its place in release 4.0's abstract: with the
# groups alone, the sorter's added register slid whole groups by up to 25.92 um.
set frozen_pins flow/pins_release_4_0.txt
set reference_pins flow/pins_release_2_0.txt
set lane_pin_offset 20.0               ;# from the stack's edge to the lane's first pin
set lane_pin_span 60.0

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 59.52                   ;# 40 pairs over the core of release 4.0, 124 Metal2 tracks
set strap_offset 20.0
set sram_strap_layer Metal5
set sram_strap_width 4.0
set sram_strap_pitch 20.0

# SCAN
set scan_chains 16
set lane_chains {0 1 2 3}              ;# chain k holds the flops of rx_clk<k>
set scan_swap {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_flop_pattern sg13g2_sdf*
set sync_first_pattern {*stage1*}      ;# first stage of every synchronizer
set scan_band 200.0                    ;# height of a serpentine band when stitching

# PLACEMENT
set place_density 0.62
set place_seed 1
set place_routing_target 0.9           ;# routing demand over planned capacity
set port_path_pads {trk_ready}         ;# outputs of short paths from port to port
set capture_columns 3                 ;# columns of a lane's block of capture flops beside its pins
set capture_column_pitch 19.2          ;# 40 sites: a scan flop of 16.8 um and room to reach its pins
set bypass_fractions {0.3333 0.6667}   ;# bypass stages, share of the core width from the west
set bypass_columns 4
set bypass_pitch 24.0
set clock_gate_reach 20.0              ;# a gate's distance outside the box of its registers
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set dont_use_cells {
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# SPARES
# Each cluster holds these cells (master and count), laid down in a block of spare_rows rows.
# The tie-high cell drives input B of the cluster's sg13g2_nand2_1 spares, and the tie-low cells
# take every other spare input, spare_tie_fanout loads each. A NAND with B at 1 and A at 0 still
# gives a constant output, which stays open. With a load the tie-high cell stands in the netlist,
# and a fix takes a logic one from its net without sign-off counting a cell as added; a tie-high
# cell with no connection is left out of the netlist, and connecting it counted as an added cell
# (run record Metal-only ECO 2, section Cells added by sign-off's count). The spare flops keep
# RESET_B on the tie-low net, held in reset, as in release 2.2: with their RESET_B on the tie-high
# net the tree builder built core_clk from 3,103 cells, inverter pairs among them, against 2,248
# to 2,320 with RESET_B low (run record Spare cells and release 2.2, section Tie-high load on NAND
# inputs, which gives the power and wire of both).
set spare_prefix spare_c               ;# spare_c<cluster>_<cell>
set spare_cells {
  sg13g2_inv_1          2
  sg13g2_inv_4          1
  sg13g2_buf_1          1
  sg13g2_buf_2          1
  sg13g2_buf_8          1
  sg13g2_dlygate4sd1_1  1
  sg13g2_dlygate4sd3_1  2
  sg13g2_nand2_1        2
  sg13g2_nand2_2        1
  sg13g2_nor2_1         2
  sg13g2_nor2_2         1
  sg13g2_a21oi_1        1
  sg13g2_a22oi_1        1
  sg13g2_o21ai_1        1
  sg13g2_mux2_1         1
  sg13g2_xor2_1         1
  sg13g2_xnor2_1        1
  sg13g2_sdfrbpq_1      2
  sg13g2_slgcp_1        1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_clock_gate sg13g2_slgcp_1
set spare_ties {sg13g2_tielo 6 sg13g2_tiehi 1}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_high_pins {sg13g2_nand2_1 B}  ;# spare inputs on the tie-high net (master and pin)
set spare_tie_fanout 8
set spare_rows 3
set spare_gap 1                        ;# free sites after each spare, for pin access in a metal fix; no cell but fill fits in two
set spare_output_gap 2                 ;# after a spare flop or clock gate, whose outputs sit at the edge
set spare_tile 300.0
set spare_control_tile 150.0
set spare_control_units {u_hit_sorter u_reassembly u_hit_match u_track_in}
set spare_cover 240.0                  ;# from any cell to a cluster, at the first placement
set spare_cover_step 10.0              ;# grid of free sites that the cover counts as cells
set spare_bound 280.0                  ;# from any cell to a spare of each kind, when placed
set spare_unit_reach 50.0              ;# registers that name the unit a cluster serves
set spare_flop_reach 260.0             ;# from a lane register to a spare flop on its clock, as placed
set spare_flop_depth 2                 ;# clusters with core_clk spare flops within the cover of a core register

# Lanes whose spare flops take the lane clock. Each lane gets clusters of its own at the first
# placement, by a cover of its registers and pins with the cover radius, and after placement the
# clusters that cover its registers as placed, every register clocked by rx_clk<lane> within
# spare_flop_reach of a spare flop, have their two spare flops on rx_clk<lane> directly, without
# the cluster's clock gate: the lanes hold no clock gate, a register of theirs with an enable
# takes a multiplexer, and a spare flop hung on the lane's tree as one of its sinks is balanced by
# the tree builder with the capture flops, where a held-off gated branch is balanced only coarsely
# against the free leaves. The cluster's clock gate stays on core_clk, held off, with its output
# open. spare_flop_reach leaves 20 um of the bound to the moves of legalization after placement.
# A fix on core_clk enables a cluster's gate and so takes both its flops: every core_clk register
# of the first placement lies within the cover radius of spare_flop_depth clusters whose flops stay
# on core_clk, so that after one such fix the next cluster is still within the bound.
set spare_lane_clocks {0 1 2 3}

# TIMING CORNERS
# Repair and reports after placement run at both corners in one session. The SRAMs have no
# fast view at -40 C, so the fast corner takes their -55 C view.
set fast_corner fast_1p32V_m40C
set fast_sram_corner fast_1p32V_m55C
set corner_libs [dict create \
  slow [concat $cell_libs $macro_libs] \
  fast [concat [list $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib] \
    [lmap master $sram_masters { string cat $sram_dir/lib/${master}_$fast_sram_corner.lib }]]]
set extraction_rules $platform_dir/IHP_rcx_patterns.rules

# The extraction rules are nominal. Sign-off scales their capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one, and so do the estimates and the SPEF files here.
set corner_cap_scale {slow 1.12 fast 0.88}

proc read_corner_libraries {} {
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner libs} $::corner_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
  }
}

# Resistance of each cut layer in ohms, as the technology LEF states it.
proc lef_cut_resistance {} {
  set file [open $::tech_lef]
  set lines [split [read $file] \n]
  close $file
  set values {}
  set layer {}
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
      lappend values $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer {}
      set cut 0
    }
  }
  if {![llength $values]} { error "no cut resistance in $::tech_lef" }
  return $values
}

# The platform's RC script gives each via a tenth of the resistance in the technology LEF (2
# against 20 ohm on Via1 to Via4) and writes it into the database, where extraction reads it.
# Sign-off extracts with the LEF's values, so the database and the estimates take them back:
# the database alone by default, estimates of one corner with an empty list, else of each
# corner named.
proc set_cut_resistance {{corners database}} {
  foreach {layer ohms} [lef_cut_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    if {$corners eq "database"} continue
    set kilohms [expr {$ohms / 1000.0}]
    if {![llength $corners]} {
      set_layer_rc -via $layer -resistance $kilohms
    }
    foreach corner $corners {
      set_layer_rc -via $layer -resistance $kilohms -corner $corner
    }
  }
}

# Estimates at each corner, from the platform's RC script with the corner's capacitance scale.
proc set_corner_rc {} {
  set file [open $::rc_script]
  set lines [split [read $file] \n]
  close $file
  foreach {corner scale} $::corner_cap_scale {
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc\s} $line]} continue
      if {[regexp {\-capacitance\s+(\S+)} $line -> cap]} {
        regsub {\-capacitance\s+\S+} $line "-capacitance [expr {$cap * $scale}]" line
      }
      eval $line -corner $corner
    }
  }
  set_cut_resistance [dict keys $::corner_cap_scale]
}

# Extracts the routed wires once and reads them back at each corner with its capacitance scale.
proc read_corner_parasitics {folder} {
  set_cut_resistance
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $folder/$::top.spef
  set file [open $folder/$::top.spef]
  set text [read $file]
  close $file
  foreach {corner scale} $::corner_cap_scale {
    set spef $folder/${::top}_$corner.spef
    set file [open $spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    read_spef -corner $corner $spef
  }
  file delete $folder/$::top.spef
}

# Setup and hold at each corner, one line a corner, then the worst paths.
proc report_corners {file title} {
  set report [open $file w]
  puts $report $title
  puts $report [format "%-6s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner [dict keys $::corner_libs] {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
      lappend figures [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts $report [format "%-6s %12.3f %12.3f %12.3f %12.3f" $corner {*}$figures]
  }
  close $report
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# CLOCK TREE
# Clusters of 8 at most, because the Liberty fanout limit of 8 binds the tree too.
set cts_cluster_size 8
set cts_max_skew_core 0.6
set cts_max_insertion 2.7
set lane_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set early_clock_macros {*u_fifo.u_macro}  ;# FIFO read ports, clocked ahead of the tree
set early_clock_pin B_CLK
set early_clock_levels 4
set early_clock_buffer sg13g2_buf_8

# Nets of the tree above the leaves route on Metal4 and Metal5. Left to the signal layers, the
# long nets of the gated merger branches came out of routing with 60% more capacitance than the
# tree had planned, and their registers up to 0.19 ns late.
set clock_trunk_layers Metal4-Metal5
set lane_capture_skew 0.5              ;# across the DDR capture flops of one lane

# Every SRAM clock pin of core_clk must lie within this window of the latest register at the
# slow corner, after the tree and again on the global routes. It keeps 0.15 ns of the skew
# limit for detailed routing.
set sram_clock_window 0.45
set sram_clock_delay_cell sg13g2_buf_1
set sram_clock_delay_limit 6           ;# delay cells in front of one pin

# Port registers must lie within 3% of the period or 0.5 ns of their clock's mean arrival,
# whichever is larger, because the block holds macros.
set core_port_spread 0.5
set lane_port_spread 0.6

# REPAIR
# Hold is repaired with 0.1 ns in hand, which the SRAM inputs need at the fast corner. Setup is
# repaired before routing with 0.2 ns in hand: at 0 the layout of run trial-2 kept a weak
# gate on an event bank read path (nand3_1 driving 80 fF), and setup at sign-off fell from
# +0.230 to +0.107 ns. After routing only a real miss is repaired. The estimates before routing
# read hold at the SRAM data inputs 0.08 to 0.12 ns high, so the ECO stage repairs hold again on
# extracted wires, in both modes.
set setup_margin 0.2
set hold_margin 0.1
# On the routed database setup is repaired where it reads under 0.1 ns on extracted wires. At 0,
# the first routed layout of release 4.0 (trial c1) kept an a22oi_1 driving 58 fF over 284 um of
# the event bank channel on a bank read path, which sign-off read at +0.068 ns.
set eco_setup_margin 0.1
# Drivers of the tie-high tree of the registers without a reset: each master with the master it
# takes when its net carries more than half the master's Liberty max_capacitance (pF, slow
# corner) on extracted wires. The largest buffer and inverter have no larger master.
set tie_tree_sizes {
  sg13g2_buf_1 {sg13g2_buf_4 0.15}  sg13g2_buf_2 {sg13g2_buf_4 0.3}  sg13g2_buf_4 {sg13g2_buf_8 0.6}
  sg13g2_inv_1 {sg13g2_inv_4 0.15}  sg13g2_inv_2 {sg13g2_inv_4 0.3}  sg13g2_inv_4 {sg13g2_inv_8 0.6}
}
set tie_tree_terminals {sg13g2_buf_8 sg13g2_inv_8}

# Corners and sides that miss: setup under the floor (the setup margin unless given), or hold
# short of the margin that repair aims at, as a list of corner and max or min.
proc corner_misses {{setup_floor {}}} {
  if {$setup_floor eq ""} {
    set setup_floor $::setup_margin
  }
  set misses {}
  foreach corner [dict keys $::corner_libs] {
    if {[worst_slack_inside $corner max] < $setup_floor} {
      lappend misses $corner max
    }
    if {[worst_slack_inside $corner min] < $::hold_margin} {
      lappend misses $corner min
    }
  }
  return $misses
}

# A path from port to port whose input and output delays count from the same reference pin gets
# back the gap between the late and the early clock arrival at that pin. The router's timer
# launches it at the late arrival and captures it at the early one with no common path credit,
# while sign-off takes one arrival for both ends (0.18 ns apart at the slow corner, 0.08 ns at
# the fast one).
proc clock_arrival_gap {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> name early late] && $name eq $clock} {
      return [expr {$late - $early}]
    }
  }
  return 0.0
}

# Reference pin of the input delay, the last pin of the launch clock in the path report.
proc input_reference_pin {start end corner side} {
  with_output_to_variable text {
    report_checks -from $start -to $end -path_delay $side -corner $corner -format full_clock_expanded
  }
  set pin {}
  foreach line [split $text \n] {
    if {[string match "*input external delay*" $line]} {
      return $pin
    }
    regexp {\s[\^v] (\S+) \(} $line -> pin
  }
  return {}
}

proc path_slack {path corner side} {
  set slack [get_property $path slack]
  set start [get_ports -quiet [get_full_name [get_property $path startpoint]]]
  set end [get_ports -quiet [get_full_name [get_property $path endpoint]]]
  if {![llength $start] || ![llength $end]} {
    return $slack
  }
  set pin [get_property $path endpoint_clock_pin]
  if {$pin in {{} NULL} || [get_full_name $pin] ne [input_reference_pin $start $end $corner $side]} {
    return $slack
  }
  expr {$slack + [clock_arrival_gap $pin [get_full_name [get_property $path endpoint_clock]] $corner]}
}

# Worst slack in ns of a corner and side, paths from port to port included.
proc worst_slack_inside {corner side} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack] {
    if {[get_property $path slack] >= $worst} break
    set worst [expr {min($worst, [path_slack $path $corner $side])}]
  }
  return $worst
}

# Hold repair may not take setup below the worst slack that it finds, or below 0, so no hold
# buffer costs the block setup slack.
proc repair_hold {} {
  set worst {}
  foreach corner [dict keys $::corner_libs] {
    lappend worst [worst_slack_inside $corner max]
  }
  set guard [expr {max(0.0, [tcl::mathfunc::min {*}$worst])}]
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $guard
}

# CLOCK TREE REPORTS
# Clock latency of a register or SRAM clock pin at its active (rising) edge: the late arrival,
# with the 5% derate, as the project's clock check on the sign-off parasitics measures it. The
# midpoint of early and late, used before, read the skew 5% low. A flop behind an inverter
# counts from the falling edge of the source.
proc sink_latency {pin clock corner} {
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([\^v])\) r (-?[\d.]+):(-?[\d.]+)} $line -> name edge early late] && $name eq $clock} {
      return [expr {$late - ($edge eq "v" ? $half : 0.0)}]
    }
  }
  return {}
}

# Puts delay cells in front of each SRAM clock pin of core_clk that lies more than
# sram_clock_window ahead of the latest register at the slow corner. The script update runs
# after each cell and must bring the parasitics up to date.
proc balance_sram_clocks {update} {
  set block [ord::get_db_block]
  set latest 0.0
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set latency [sink_latency $pin core_clk slow]
    if {$latency eq "" || [get_property $cell is_clock_gate]} continue
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst getName]/[get_property $pin lib_pin_name]
    } else {
      set latest [expr {max($latest, $latency)}]
    }
  }
  set earliest [expr {$latest - $::sram_clock_window}]

  foreach pin $pins {
    for {set count 0} {$count < $::sram_clock_delay_limit} {incr count} {
      set latency [sink_latency [get_pins $pin] core_clk slow]
      if {$latency eq ""} { error "no core_clk arrival at $pin" }
      if {$latency >= $earliest} break
      insert_buffer -buffer_cell $::sram_clock_delay_cell -load_pins [get_pins $pin] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay
      uplevel #0 $update
    }
    puts [format "%s at %.3f ns after %d delay cells, earliest allowed %.3f ns" $pin \
      [sink_latency [get_pins $pin] core_clk slow] $count $earliest]
  }
}

# SRAM clock pins of core_clk that lie more than sram_clock_window ahead of the latest register at
# the slow corner, one per line with its late arrival.
proc early_sram_clock_pins {} {
  set block [ord::get_db_block]
  set latest 0.0
  set srams {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set latency [sink_latency $pin core_clk slow]
    if {$latency eq "" || [get_property $cell is_clock_gate]} continue
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
      lappend srams [$inst getName]/[get_property $pin lib_pin_name] $latency
    } else {
      set latest [expr {max($latest, $latency)}]
    }
  }
  set early {}
  foreach {pin latency} $srams {
    if {$latency < $latest - $::sram_clock_window} {
      lappend early [list $pin $latency]
    }
  }
  return $early
}

# Register clock pins that meet a port: behind an input, or in front of an output.
proc port_register_pins {} {
  set skipped [concat core_clk $::lane_clocks scan_en]
  set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $skipped} continue; set port }]
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      dict set pins [get_full_name $pin] 1
    }
  }
  return $pins
}

# Insertion and skew of every clock at every corner. The mean is over the registers alone, and
# the spread takes in the SRAM clock pins too. Targets that are missed are written as
# CHECK FAIL lines.
proc report_clock_tree {file} {
  set port_pins [port_register_pins]
  set report [open $file w]
  puts $report [format "%-9s %-5s %6s %9s %9s %9s %7s %6s %10s %10s" \
    clock corner sinks first mean last skew ports port_skew port_offset]
  set failures {}
  set extremes {}
  foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    set targets [expr {$clock eq "core_clk" ? \
      [list $::cts_max_insertion $::cts_max_skew_core {} $::core_port_spread] : \
      [list {} {} $::lane_capture_skew $::lane_port_spread]}]
    lassign $targets insertion_limit skew_limit port_skew_limit port_offset_limit
    foreach corner [dict keys $::corner_libs] {
      set registers {}
      set all {}
      set ports {}
      set first_pin {}
      set last_pin {}
      foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} continue
        set latency [sink_latency $pin $clock $corner]
        if {$latency eq ""} continue
        if {![llength $all] || $latency < [tcl::mathfunc::min {*}$all]} { set first_pin [get_full_name $pin] }
        if {![llength $all] || $latency > [tcl::mathfunc::max {*}$all]} { set last_pin [get_full_name $pin] }
        lappend all $latency
        if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
        lappend registers $latency
        if {[dict exists $port_pins [get_full_name $pin]]} {
          lappend ports $latency
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set first [tcl::mathfunc::min {*}$all]
      set last [tcl::mathfunc::max {*}$all]
      set port_skew 0.0
      set port_offset 0.0
      if {[llength $ports]} {
        set port_skew [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}]
        set port_offset [tcl::mathfunc::max {*}[lmap latency $ports { expr {abs($latency - $mean)} }]]
      }
      puts $report [format "%-9s %-5s %6d %9.3f %9.3f %9.3f %7.3f %6d %10.3f %10.3f" $clock $corner \
        [llength $all] $first $mean $last [expr {$last - $first}] [llength $ports] $port_skew $port_offset]
      lappend extremes [format "%-9s %-5s first %s, last %s" $clock $corner $first_pin $last_pin]
      foreach {name value limit} [list insertion $last $insertion_limit skew [expr {$last - $first}] $skew_limit \
          port_skew $port_skew $port_skew_limit port_offset $port_offset $port_offset_limit] {
        if {$limit ne "" && $value > $limit} {
          lappend failures [format "CHECK FAIL %s %s %s %.3f ns over %.3f ns" $clock $corner $name $value $limit]
        }
      }
    }
  }
  puts $report ""
  foreach line [concat $extremes $failures] { puts $report $line }
  close $report
}

# ROUTING
set route_layers Metal2-Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set detail_bottom_layer Metal1
set detail_top_layer Metal5
set diode_cell sg13g2_antennanp
set antenna_margin 10                  ;# percent below the LEF's ratios

# Plain fill only. The decap cells break rule M1.b of the kit's deck.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Supply pins of the cells and SRAMs, again after fill and any new cell.
proc connect_supplies {} {
  add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
  add_global_connection -net $::power_net -pin_pattern {^VDD!$}
  add_global_connection -net $::power_net -pin_pattern {^VDDARRAY!$}
  add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
  add_global_connection -net $::ground_net -pin_pattern {^VSS!$}
  global_connect
}

# VIEWS
set shift_sdc [expr {[info exists ::env(ROI_SDC_SHIFT)] ? $::env(ROI_SDC_SHIFT) : "constraints/roi_engine_shift.sdc"}]
