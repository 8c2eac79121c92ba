source flow/settings.tcl
set out $::env(ROI_TIMING_DIR)
file mkdir $out

read_corner_libraries
read_db $::env(ROI_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_corner_rc

read_corner_parasitics $out
report_corners $out/func.rpt "constraints $func_sdc, extracted parasitics of $::env(ROI_DB)"

set_mode shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
report_corners $out/shift.rpt "constraints $shift_sdc, extracted parasitics of $::env(ROI_DB)"

# The SPEF files are large and only serve these reports.
foreach corner [dict keys $corner_libs] {
  file delete $out/${top}_$corner.spef
}
