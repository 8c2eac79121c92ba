source flow/settings.tcl

# Setup paths of the functional mode under a slack limit, grouped by the units or ports at their
# two ends, from a stage's database (ROI_DB). A placed database is timed on placement estimates
# with ideal clocks, a routed one on the SPEF files beside it with the tree propagated.
set stage_db $::env(ROI_DB)
set slack_limit [expr {[info exists ::env(ROI_SLACK_LIMIT)] ? $::env(ROI_SLACK_LIMIT) : 0.5}]

read_corner_libraries
read_db $stage_db
set folder [file dirname $stage_db]
set routed [file exists $folder/${top}_slow.spef]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $func_sdc
source $rc_script
set_corner_rc
if {$routed} {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $folder/${top}_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

proc end_class {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  set cell [get_cells -of_objects $pin]
  set unit top
  regexp {^(g_lane\[\d\]\.u_[a-z_]+|u_[a-z_]+)} [get_full_name $cell] -> unit
  if {[string match RM_* [get_property $cell ref_name]]} {
    return "$unit SRAM"
  }
  return $unit
}

set classes {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit] {
  set class "[end_class [get_property $path startpoint]] -> [end_class [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $classes $class] count worst start end
  if {$slack < $worst} {
    set worst $slack
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
  }
  dict set classes $class [list [incr count] $worst $start $end]
}

set report [open $::env(ROI_REPORT) w]
puts $report [format "setup paths under %.2f ns of slack, %s, %s" $slack_limit $stage_db \
  [expr {$routed ? "extracted parasitics" : "placement estimates"}]]
puts $report [format "%-52s %9s %10s  %s" class endpoints worst_ns "worst path"]
foreach {class figures} [lsort -stride 2 -real -index {1 1} $classes] {
  lassign $figures count worst start end
  puts $report [format "%-52s %9d %10.3f  %s -> %s" $class $count $worst $start $end]
}
close $report
