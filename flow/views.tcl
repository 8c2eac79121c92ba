source flow/settings.tcl
set stage views
set out $build_dir/$stage
file mkdir $out

set final_dir $build_dir/final
set views_script [file normalize [info script]]
set corner [expr {[info exists ::env(ROI_VIEW_CORNER)] ? $::env(ROI_VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(ROI_VIEW_MODE)] ? $::env(ROI_VIEW_MODE) : ""}]
set mode_sdc [dict create func $func_sdc shift $shift_sdc]

# SDC commands that a mode may use. A command outside this list stops the plain SDC.
set sdc_commands {
  create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_clock_sense set_sense set_timing_derate set_case_analysis
  set_logic_zero set_logic_one set_driving_cell set_input_transition set_load set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_max_time_borrow group_path
}

# PLAIN CONSTRAINTS
# Line of the mode's SDC that made the current call, or empty when the call comes from a file
# that the SDC sources.
proc sdc_line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] ne $::views_script} {
      return [expr {[file normalize [dict get $frame file]] eq $::plain_source ? [dict get $frame line] : ""}]
    }
  }
  return ""
}

# Width of every bus among the ports, so that a whole bus is written as name[*].
proc port_buses {} {
  set widths {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
      dict incr widths $base
    }
  }
  return $widths
}

proc port_names {ports} {
  set bits {}
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict lappend bits $base $name
    } else {
      lappend names $name
    }
  }
  dict for {base members} $bits {
    if {[llength [lsort -unique $members]] == [dict get $::plain_buses $base]} {
      lappend names "$base\[*\]"
    } else {
      lappend names {*}$members
    }
  }
  return [lsort -dictionary -unique $names]
}

# One argument as SDC text: object lists by name, everything else as it was given.
proc sdc_word {value} {
  if {[llength $value] && [string is list $value]} {
    set types [lsort -unique [lmap item $value {
      expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] ? $type : ""}
    }]]
    switch -- $types {
      Port        { return "\[get_ports {[join [port_names $value]]}\]" }
      Pin         { return "\[get_pins {[join [lmap item $value { get_full_name $item }]]}\]" }
      Clock       { return "\[get_clocks {[join [lmap item $value { get_name $item }]]}\]" }
      Instance    { return "\[get_cells {[join [lmap item $value { get_full_name $item }]]}\]" }
      Net         { return "\[get_nets {[join [lmap item $value { get_full_name $item }]]}\]" }
      LibertyCell { return "\[get_lib_cells {[join [lmap item $value { get_full_name $item }]]}\]" }
    }
    if {[lsearch -regexp $types {^\w+$}] >= 0} {
      error "no SDC form for objects of type [join $types {, }]"
    }
  }
  return [list $value]
}

# The helper propagates the clocks, which the plain SDC does for all of them at its end. Any
# other constraint from a sourced file would be lost, so it stops the run.
proc record_constraint {command args} {
  set line [sdc_line]
  if {$line ne ""} {
    set words [concat [list $command] [lmap arg $args { sdc_word $arg }]]
    dict lappend ::plain_calls $line [join $words]
  } elseif {$command ne "set_propagated_clock"} {
    error "$command comes from a file that the SDC sources, and the plain SDC would lose it"
  }
  uplevel 1 [list ::sta::$command {*}$args]
}

# Reads the SDC with every constraint recorded, and writes the calls grouped by their source
# line with the comments that stand above them there. Delays that the sign-off helper tied to a
# register clock pin keep that pin, which is chosen here with both corners loaded.
proc write_plain_sdc {source target} {
  set ::plain_source [file normalize $source]
  set ::plain_calls {}
  set ::plain_buses [port_buses]
  set file [open $source]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[regexp {^\s*((?:set|create|group|reset|remove)_\w+)} $line -> word] && $word ni $::sdc_commands} {
      error "$source uses $word, which the plain SDC does not carry"
    }
  }

  foreach command $::sdc_commands {
    rename ::$command {}
    interp alias {} ::$command {} ::record_constraint $command
  }
  set ::clock_tree_built 1
  uplevel #0 [list source $source]
  foreach command $::sdc_commands {
    interp alias {} ::$command {}
    namespace eval :: [list namespace import ::sta::$command]
  }

  set file [open $target w]
  puts $file "# Written by flow/views.tcl from $source and the routed layout in $::final_dir."
  set last 0
  set referenced 0
  foreach line [lsort -integer [dict keys $::plain_calls]] {
    set calls [dict get $::plain_calls $line]
    set comments {}
    foreach text [lrange $lines $last [expr {$line - 2}]] {
      if {[string match "#*" [string trim $text]]} {
        lappend comments [string trim $text]
      }
    }
    set last [expr {max($last, $line)}]
    if {!$referenced && [string match "*-reference_pin*" $calls]} {
      set referenced 1
      set comments [concat [list \
        "# Port delays with a reference pin count from the clock arrival at that pin, a register" \
        "# clock pin at the mean arrival of its clock at the slow and the fast corner." ""] $comments]
    }
    if {[llength $comments]} {
      puts $file ""
      puts $file [join $comments \n]
    }
    puts $file [join $calls \n]
  }
  puts $file ""
  puts $file "# The clock tree is built, so every clock is propagated."
  puts $file "set_propagated_clock \[all_clocks\]"
  close $file
}

if {$mode ne ""} {
  # PLAIN SDC
  if {![dict exists $mode_sdc $mode]} {
    error "no mode $mode, only [dict keys $mode_sdc]"
  }
  read_corner_libraries
  read_db $final_dir/$top.odb
  foreach view_corner [dict keys $corner_libs] {
    read_spef -corner $view_corner $final_dir/${top}_$view_corner.spef
  }
  write_plain_sdc [dict get $mode_sdc $mode] $out/${top}_$mode.sdc
} elseif {$corner eq ""} {
  # ABSTRACT AND NETLIST
  # Every layer that the block uses is closed over the whole die, so the chip routes nothing
  # from Metal1 to TopMetal1 across it. Pins keep their own shapes inside the blockage.
  read_db $final_dir/$top.odb
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  file copy -force $final_dir/$top.v $out/$top.v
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
  set file [open $out/${top}_func.sdc]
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

  read_sdc $model_sdc
  report_checks -path_delay min_max -group_path_count 1 -digits 3 > $out/${top}_$corner.timing.rpt
  write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
}
