source scripts/sta_load.tcl

# Port delays count from the mean clock arrival, as at sign-off, once the tree is taken as built.
set ::clock_tree_built 1
read_sdc $mode_sdc

set path_count 5
set wire_share 0.3                     ;# of the data path delay
set high_fanout 16

# Unit of a flat name: the top-level instance that it lies in.
proc unit_of {name} {
  if {[regexp {^(g_lane\[\d\])} $name -> unit] || [regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

proc db_inst_of {name} {
  set pin [sta::find_pin $name]
  if {$pin in {NULL {}}} { return NULL }
  sta::sta_to_db_inst [$pin instance]
}

proc location_of {name} {
  set block [ord::get_db_block]
  set inst [db_inst_of $name]
  if {$inst eq "NULL"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no instance or port for $name" }
    set box [$bterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  set dbu [$block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_macro_pin {name} {
  set inst [db_inst_of $name]
  expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# One path from the text of report_checks: clock latencies, then the data path pin by pin. An
# input pin's increment is the wire before it, an output pin's is its cell. A path from or to a
# port has no clock latency on that side, and one under set_max_delay -ignore_clock_latency none.
# Only the first path of the text is read.
proc path_figures {text} {
  set latencies {}
  set cell 0.0
  set wire 0.0
  set cells 0
  set fanout_max 0
  set wire_max 0.0
  set start {}
  set end {}
  set section data
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay]} {
      lappend latencies $delay
      continue
    }
    if {[regexp {external delay} $line]} {
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set section required
      continue
    }
    if {$section ne "data"} continue
    if {![regexp {^\s*(\d+)?\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> fanout delay time name cell_name]} continue
    set driver [expr {$cell_name eq "in"}]
    if {$cell_name ni {in out}} {
      set pin [sta::find_pin $name]
      if {$pin in {NULL {}}} { error "pin $name of a reported path not found" }
      set driver [$pin is_driver]
    }
    if {$start eq ""} {
      set start $name
      continue
    }
    set end $name
    if {$driver} {
      set cell [expr {$cell + $delay}]
      incr cells
      if {$fanout ne "" && $fanout > $fanout_max} { set fanout_max $fanout }
    } else {
      set wire [expr {$wire + $delay}]
      set wire_max [expr {max($wire_max, $delay)}]
    }
  }
  if {$start eq "" || $end eq ""} {
    error "path report not parsed: start '$start', end '$end', text begins [string range $text 0 400]"
  }
  set launch [expr {![string match */* $start] ? "port" : [llength $latencies] ? [lindex $latencies 0] : "ignored"}]
  set capture [expr {![string match */* $end] ? "port" : [llength $latencies] ? [lindex $latencies end] : "ignored"}]
  list start $start end $end launch $launch capture $capture \
    cell $cell wire $wire cells $cells fanout $fanout_max wire_max $wire_max
}

proc limit_of {figures side} {
  if {$side eq "min"} {
    return [hold_limit_of $figures]
  }
  set reasons {}
  set ports [expr {![string match */* [dict get $figures start]] && ![string match */* [dict get $figures end]]}]
  if {$ports} {
    lappend reasons "port budgets (a path through the block from port to port)"
  }
  if {[is_macro_pin [dict get $figures start]] || [is_macro_pin [dict get $figures end]]} {
    lappend reasons "SRAM access"
  }
  if {[dict get $figures fanout] >= $::high_fanout} {
    lappend reasons "fan-out [dict get $figures fanout]"
  }
  set total [expr {[dict get $figures cell] + [dict get $figures wire]}]
  if {$total > 0 && [dict get $figures wire] > $::wire_share * $total} {
    lappend reasons [format "wire (%.0f%% of the path)" [expr {100.0 * [dict get $figures wire] / $total}]]
  }
  if {![llength $reasons]} {
    lappend reasons "logic depth"
  }
  join $reasons ", "
}

# A hold path is short by nature: what limits it is the SRAM's hold time, an input with no
# minimum delay outside, or a capture clock that comes later than the launch clock.
proc hold_limit_of {figures} {
  set reasons {}
  if {[is_macro_pin [dict get $figures end]]} {
    lappend reasons "SRAM hold time"
  }
  if {![string match */* [dict get $figures start]]} {
    lappend reasons "input with no minimum delay outside"
  }
  set launch [dict get $figures launch]
  set capture [dict get $figures capture]
  if {[string is double -strict $launch] && [string is double -strict $capture] && $capture > $launch} {
    lappend reasons [format "capture clock %.3f ns after the launch clock" [expr {$capture - $launch}]]
  }
  lappend reasons "[dict get $figures cells] cells on the data path"
  join $reasons ", "
}

# WORST PATHS
foreach side {max min} {
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  # Each report searches anew and frees the path ends, so their pins and slacks are taken first.
  set ends {}
  foreach pe [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [$pe pin] [ns [$pe slack]]]
  }
  set ends [lrange $ends 0 [expr {$path_count - 1}]]
  item [expr {[llength $ends] == $path_count}] worst_paths/$mode/$name "[llength $ends] of $path_count paths found"
  set rank 0
  foreach end $ends {
    lassign $end end_pin slack
    incr rank
    sta::redirect_string_begin
    report_checks -path_delay $side -to $end_pin -fields {fanout input_pins} -digits 4 -group_path_count 1
    set text [sta::redirect_string_end]
    set figures [path_figures $text]
    set from [location_of [dict get $figures start]]
    set to [location_of [dict get $figures end]]
    set distance 0.0
    if {[llength $from] && [llength $to]} {
      set distance [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    }
    dict set figures distance $distance
    row [format "%s %s %s #%d slack %.3f ns" $mode $corner $name $rank $slack]
    row [format "  from %s (%s)" [dict get $figures start] [unit_of [dict get $figures start]]]
    row [format "  to   %s (%s)" [dict get $figures end] [unit_of [dict get $figures end]]]
    row [format "  depth %d cells, cell %.3f ns, wire %.3f ns (largest %.3f), fan-out up to %d, ends %.0f um apart, clock %s -> %s ns" \
      [expr {max(0, [dict get $figures cells] - ([string match */* [dict get $figures start]] ? 1 : 0))}] [dict get $figures cell] [dict get $figures wire] \
      [dict get $figures wire_max] [dict get $figures fanout] $distance \
      [dict get $figures launch] [dict get $figures capture]]
    row "  limited by [limit_of $figures $side]"
  }
}
finish
