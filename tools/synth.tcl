set build   $::env(ROI_BUILD)/synth
set kit     $::env(ROI_KIT)
set top     $::env(ROI_TOP)
set_thread_count $::env(ROI_THREADS)

# LIBRARIES
# The cell library comes first because it sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Scan flops are swapped in after the floorplan, and delay cells are left to hold repair.
set_dont_use {
  sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# REGISTER POLICY
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# sign-off RTL comparison can pair every register with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
foreach parameter $::env(ROI_PARAMS) {
  read_rtl -parameter $parameter
}
read_rtl -top $top {*}$::env(ROI_RTL)
read_sdc -read_dir $::env(ROI_SDC_DIR) $::env(ROI_SDC)

# Every clock gate is the kit cell inside the clock_gate wrapper, and one that is always
# enabled must stay too.
set_dont_touch [get_cells -hierarchical *.u_cell]

# BUILD
file mkdir $build
synthesize -stages $build/stages
report_results
report_checks -path_count 5 > $build/timing.rpt
report_cell_usage -flat > $build/cell_usage.rpt
write_netlist $build/$top.v
write_cell_counts -netlist $build/$top.v -top $top $build/cell_counts.rpt
