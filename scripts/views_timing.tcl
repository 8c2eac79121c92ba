source scripts/sta_load.tcl

# The written SDC keeps one reference pin for both corners where sign-off picks the pin nearest
# the mean at each corner on its own, and the pins of a clock lie within a few picoseconds of
# its mean. A larger gap points at a constraint that was lost or changed on the way.
set tolerance 0.005
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

foreach name {ROI_VIEW_MODE ROI_SIGNOFF_REPORT} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
set mode $::env(ROI_VIEW_MODE)
if {![file exists $::env(ROI_SIGNOFF_REPORT)]} {
  error "no sign-off report $::env(ROI_SIGNOFF_REPORT)"
}
set file [open $::env(ROI_SIGNOFF_REPORT)]
set signoff_report [read $file]
close $file
puts "INFO corner $corner, constraints [file tail $func_sdc], sign-off figures from $::env(ROI_SIGNOFF_REPORT)"

foreach {check side} {setup max hold min} {
  set figure ${check}_slack_${mode}_[dict get $corner_names $corner]_ns
  set measured [ns [sta::worst_slack_cmd $side]]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    row [format "%-6s %-5s %-5s %8.3f ns at %s" $mode $corner $check [ns [$path slack]] [get_full_name [$path pin]]]
  }
  if {![regexp "\"$figure\":\\s*(-?\[0-9.eE+-\]+)" $signoff_report -> expected]} {
    item 0 $check/$mode "no figure $figure in the sign-off report"
    continue
  }
  set difference [expr {$measured - $expected}]
  item [expr {abs($difference) <= $tolerance}] $check/$mode \
    [format "written SDC %+.4f ns, sign-off %+.4f ns, difference %+.4f ns (tolerance %.3f)" \
      $measured $expected $difference $tolerance]
}

finish
