source scripts/sta_load.tcl

set insertion_limit 2.7
set skew_limit 0.6

# SINKS
# Register clock pins and SRAM clock pins that core_clk reaches. A FIFO macro has its write
# clock on the lane, so each pin is judged by its own clocks. The clock gates are not sinks.
proc on_core_clock {pin} {
  expr {"core_clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]}
}

set sinks {}
set register_count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock] || [string match *gcp* [$master getName]] || ![on_core_clock $pin]} continue
  dict set sinks [get_full_name $pin] $pin
  incr register_count
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin in {NULL {}} || [$pin is_driver] || ![on_core_clock $pin]} continue
    dict set sinks [get_full_name $pin] $pin
    incr macro_count
  }
}
item [expr {$register_count > 0 && $macro_count > 0}] core_clk/sinks \
  "$register_count register clock pins, $macro_count SRAM clock pins"

# INSERTION AND SKEW
# Every sink is clocked on the rising edge at 0 ns, so the late rising arrival is its insertion.
set latest {}
set earliest {}
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    item 0 core_clk/arrival "no arrival read at $name"
    continue
  }
  if {![llength $latest] || $arrival > [lindex $latest 1]} {
    set latest [list $name $arrival]
  }
  if {![llength $earliest] || $arrival < [lindex $earliest 1]} {
    set earliest [list $name $arrival]
  }
}

if {![llength $latest]} {
  item 0 core_clk/insertion "no sink arrival"
} else {
  lassign $latest late_name late_arrival
  lassign $earliest early_name early_arrival
  row [format "core_clk %-6s latest   %6.3f  %s" $corner $late_arrival $late_name]
  row [format "core_clk %-6s earliest %6.3f  %s" $corner $early_arrival $early_name]
  item [expr {$late_arrival <= $insertion_limit}] core_clk/insertion \
    [format "%.3f ns (limit %.1f) at %s" $late_arrival $insertion_limit $late_name]
  set skew [expr {$late_arrival - $early_arrival}]
  item [expr {$skew <= $skew_limit}] core_clk/skew \
    [format "%.3f ns (limit %.1f) over %d sinks, earliest %.3f at %s" $skew $skew_limit [dict size $sinks] \
      $early_arrival $early_name]
}

finish
