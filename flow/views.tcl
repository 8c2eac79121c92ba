source flow/settings.tcl
set stage views
set out $build_dir/$stage
file mkdir $out

set final_dir $build_dir/final
set corner [expr {[info exists ::env(ROI_VIEW_CORNER)] ? $::env(ROI_VIEW_CORNER) : ""}]

if {$corner eq ""} {
  # ABSTRACT AND COPIES
  read_db $final_dir/$top.odb
  write_abstract_lef $out/$top.lef
  file copy -force $final_dir/$top.v $out/$top.v
  foreach sdc [list $func_sdc $shift_sdc] {
    file copy -force $sdc $out/[file tail $sdc]
  }
} else {
  # TIMING MODEL
  # One corner a session: with both loaded, the fast model takes the slow clock-to-output times
  # and hides hold misses at the chip level.
  if {![dict exists $corner_libs $corner]} {
    error "no corner $corner, only [dict keys $corner_libs]"
  }
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_db $final_dir/$top.odb
  read_spef $final_dir/${top}_$corner.spef
  file copy -force $final_dir/${top}_$corner.spef $out/${top}_$corner.spef

  # The model is written without the driving cells of the ports, which the chip level brings
  # with its own netlist. Left in, the input buffer's delay would count into every arc.
  set file [open $func_sdc]
  set lines [split [read $file] \n]
  close $file
  set model_sdc $out/${top}_${corner}_model.sdc
  set file [open $model_sdc w]
  foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $file $line
    }
  }
  close $file

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  report_checks -path_delay min_max -group_path_count 1 -digits 3 > $out/${top}_$corner.timing.rpt
  write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
}
