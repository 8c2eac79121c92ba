source flow/settings.tcl

# CORNER
# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs at -55 C.
set corner [expr {[info exists ::env(ROI_CORNER)] ? $::env(ROI_CORNER) : "slow"}]
switch $corner {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  fast {
    set cell_view sg13g2_stdcell_fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    error "unknown corner $corner, expected slow or fast"
  }
}

# RESULTS
set passed 0
set failed 0

proc item {ok name text} {
  if {$ok} {
    incr ::passed
    puts [format "ITEM pass %s/%s %s" $name $::corner $text]
  } else {
    incr ::failed
    puts [format "ITEM FAIL %s/%s %s" $name $::corner $text]
  }
}

proc row {text} {
  puts "ROW $text"
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

# DESIGN
if {![info exists ::env(ROI_DEF)] || ![file exists $::env(ROI_DEF)]} {
  error "no layout: set ROI_DEF to the placed or routed DEF"
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $platform_dir/lib/$cell_view.lib
foreach master $sram_masters { read_liberty $sram_dir/lib/${master}_$sram_view.lib }
read_def $::env(ROI_DEF)

# MODE
set mode [expr {[info exists ::env(ROI_MODE)] ? $::env(ROI_MODE) : "func"}]
switch $mode {
  func { set mode_sdc $func_sdc }
  shift { set mode_sdc $shift_sdc }
  default { error "unknown mode $mode, expected func or shift" }
}
read_sdc $mode_sdc

# PARASITICS
# Placement estimates serve only while the layout is not routed, and every report says so.
set spef [expr {[info exists ::env(ROI_SPEF)] ? $::env(ROI_SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "no parasitics file $spef"
  }
  # The SPEF names its own hierarchy divider, which the reader must take before the file.
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $stream
  set_hierarchy_separator $divider
  read_spef $spef
  set_hierarchy_separator /
  set parasitics "extracted ([file tail $spef])"

  # Drivers without a load, such as unused SRAM outputs, need no parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation not reported: $annotation"
  }
  set missing 0
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin in {NULL {}}} {
      error "unannotated driver $name not found"
    }
    set net [$pin net]
    if {$net in {NULL {}} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net]]} {
      incr unloaded
    } else {
      incr missing
    }
  }
  item [expr {$missing == 0 && $partial == 0}] parasitics \
    "$missing loaded drivers without parasitics, $partial partly without, $unloaded unloaded, from [file tail $spef]"
} elseif {[info exists ::env(ROI_PARASITICS)] && $::env(ROI_PARASITICS) eq "estimate"} {
  source $rc_script
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  error "no parasitics: set ROI_SPEF, or ROI_PARASITICS=estimate on a placed layout"
}
set_propagated_clock [all_clocks]
puts "INFO mode $mode, corner $corner, layout [file tail $::env(ROI_DEF)], parasitics $parasitics"

# NAMES
# Instances are looked up through the database by the plain name, since the timer's patterns
# do not mix wildcards with the escaped brackets of the flat names.
proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc ns {seconds} {
  expr {$seconds * 1e9}
}
