# SESSION
set side [expr {[info exists ::env(ROI_MODEL_SIDE)] ? $::env(ROI_MODEL_SIDE) : ""}]
if {$side eq "flat"} {
  # The routed block with the parasitics that the model was written from, and the derates of
  # the functional mode.
  source scripts/sta_load.tcl
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
} elseif {$side eq "model"} {
  source flow/settings.tcl
  foreach name {ROI_MODEL_LIB ROI_NETLIST_PORTS ROI_SDC ROI_CORNER} {
    if {![info exists ::env($name)]} { error "set $name" }
  }
  set corner $::env(ROI_CORNER)
  if {![file exists $::env(ROI_MODEL_LIB)]} { error "no model $::env(ROI_MODEL_LIB)" }
  read_liberty $::env(ROI_MODEL_LIB)

  # A top with the block's ports and one instance of the model, whose pins take the names of
  # the ports.
  set file [open $::env(ROI_NETLIST_PORTS)]
  set text [read $file]
  close $file
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+;} $text]
  set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
  if {![llength $names]} { error "no ports in $::env(ROI_NETLIST_PORTS)" }
  set wrapper [file rootname $::env(ROI_MODEL_LIB)]_top.v
  set file [open $wrapper w]
  puts $file "module ${top}_model ([join $names {, }]);"
  foreach line $declarations { puts $file [string trim $line] }
  puts $file "  $top u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${top}_model
  read_sdc $::env(ROI_SDC)
  # The model's clock-to-output arcs are written without the derate, and its setup and hold
  # times with it. The chip derates the block's instance as it does its own cells.
  if {![info exists ::env(ROI_MODEL_NO_DERATE)]} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
  }
  puts "INFO corner $corner, model [file tail $::env(ROI_MODEL_LIB)]"
} else {
  error "set ROI_MODEL_SIDE to flat or model"
}
set_propagated_clock [all_clocks]

# PORTS
proc slack {port side} {
  set value [get_property $port slack_$side]
  expr {[string is double -strict $value] ? $value : "none"}
}

foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[regexp {^(core_clk|rx_clk\d|scan_\w+)} $name]} continue
  puts [format "PORT %s %s %s %s" $side $name [slack $port max] [slack $port min]]
}
puts "SESSION DONE"
