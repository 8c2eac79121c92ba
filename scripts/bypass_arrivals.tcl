source scripts/sta_load.tcl

set ::clock_tree_built 1
read_sdc $mode_sdc

# CLOCK TO OUTPUT
# Arrival at each bypass output from the clock's source, clock latency included.
set arrivals {}
foreach port [lsort -dictionary [lmap port [get_ports byp_out*] { get_full_name $port }]] {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  if {$path eq ""} {
    item 0 bypass_arrival "no path to $port"
    continue
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  lappend arrivals $arrival
  row [format "%-12s %s arrival %.3f slack %.3f" $port [get_full_name [get_property $path startpoint]] \
    $arrival [get_property $path slack]]
  if {[get_property $path slack] < 0} {
    item 0 bypass_slack [format "%s misses its budget by %.3f ns" $port [expr {-[get_property $path slack]}]]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
item [expr {[llength $arrivals] == 96}] bypass_arrival [format "%d outputs, arrival min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
finish
