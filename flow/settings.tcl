# RUN
set top roi_engine
set build_dir [expr {[info exists ::env(ROI_BUILD)] ? $::env(ROI_BUILD) : "build"}]
set threads [expr {[info exists ::env(ROI_THREADS)] ? $::env(ROI_THREADS) : 4}]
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

# Width and height of the die once the RTL is frozen. While empty, the die is sized from the
# netlist at every run.
set frozen_die {}

# MACROS
# Every SRAM has its signal pins on the south edge of its LEF (Metal2) and its supply pins on
# Metal4. A stack holds a flipped macro (MX, pins up) under an upright one (R0, pins down), so
# that both face the channel between them.
set macro_halo 10.0
set back_gap 20.0                      ;# between the pinless edges of two stacks
set north_band 120.0                   ;# kept free of macros for the bypass bus
set east_corridor 40.0                 ;# east of the event banks, for wires along the edge

# Each stack: name, master, instance pattern, pattern of the index in the name, indices from the
# bottom up, place, channel width (pin edge to pin edge) and what the channel holds. A FIFO
# channel holds its two lanes' write logic and read registers. The bank channels are soft
# blockages, which global placement leaves to the wires at their mouths while legalization can
# still put repair and hold buffers there.
set macro_stacks {
  {fifo_west  RM_IHPSG13_2P_512x32_c2_bm_bist {*u_lane_rx*u_fifo*u_macro}   {g_lane\W*(\d+)} {0 1} south_west      90.0  cells}
  {fifo_east  RM_IHPSG13_2P_512x32_c2_bm_bist {*u_lane_rx*u_fifo*u_macro}   {g_lane\W*(\d+)} {2 3} south_east      90.0  cells}
  {roi_bank   RM_IHPSG13_1P_256x48_c2_bm_bist {*u_roi_merge*u_bank?*u_macro}  {u_bank(\d+)}     {0 1} above_fifo_west 100.0 routing}
  {event_bank RM_IHPSG13_1P_512x64_c2_bm_bist {*u_reassembly*u_bank?*u_macro} {u_bank(\d+)}     {0 1} north_east      110.0 cells}
}

# PINS
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_spacing_tracks 2
set lane_pin_offset 20.0               ;# from the stack's edge to the lane's first pin
set lane_pin_span 60.0

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 60.0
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
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set dont_use_cells {
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# ROUTING
set route_layers Metal2-Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

