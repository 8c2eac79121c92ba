# NEW LEAF BUFFERS
# The patch groups the new flops at their start places, which global placement then spreads
# by up to 300 um. Groups, places and upper nets of the new leaf buffers are chosen again
# here from the placed flops.
set leaf_buffers {}
foreach line $patch_lines {
  lassign [split $line " "] kind name - - - cell_kind
  if {$kind eq "cell" && $cell_kind eq "clock"} {
    lappend leaf_buffers [find_inst $name]
  }
}
set leaf_buffers [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $leaf_buffers]

proc is_buffer {inst} {
  expr {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL" && [llength [$inst getITerms]] <= 4}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc net_loads {net} {
  lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc strength {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} { return [list [$master getName] 0] }
  list $family $drive
}

# REGROUPING
# Halves along the longer side of the placed flops until each part fits the fanout limit,
# as the patch does at the start places.
proc split_groups {sinks size} {
  if {[llength $sinks] <= $size} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set ordered [lsort -integer -index $axis [lsort -index 0 $sinks]]
  set parts [expr {int(ceil([llength $sinks] / double($size)))}]
  set cut [expr {min(int(ceil($parts / 2.0)) * $size, [llength $sinks] - 1)}]
  concat [split_groups [lrange $ordered 0 [expr {$cut - 1}]] $size] \
    [split_groups [lrange $ordered $cut end] $size]
}

# TREE LEVELS
# Nets below the clock root by buffer stages, from the net that the first new buffer hangs on.
proc clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  error "clock net [$net getName] has no root within 64 buffers"
}

proc clock_depths {root} {
  set depth [dict create [$root getName] 0]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![is_buffer $inst] || [string match eco1_* [$inst getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [dict exists $depth [$output getName]]} continue
      dict set depth [$output getName] [expr {[dict get $depth [$net getName]] + 1}]
      lappend queue $output
    }
  }
  return $depth
}

if {[llength $leaf_buffers]} {
  set first_upper [[[lindex $leaf_buffers 0] findITerm A] getNet]
  set depths [clock_depths [clock_root $first_upper]]
  set upper_depth [dict get $depths [$first_upper getName]]
  foreach buffer $leaf_buffers {
    set net [[$buffer findITerm A] getNet]
    if {![dict exists $depths [$net getName]] || [dict get $depths [$net getName]] != $upper_depth} {
      error "new leaf buffers hang on different clocks or levels: [$buffer getName]"
    }
  }
  set leaf_master [[lindex $leaf_buffers 0] getMaster]

  # CANDIDATE UPPER NETS
  # Nets at the level of the patch's choice, driven by a release buffer of strength 4 or more.
  # Release 1.1 put three new buffers behind each of three buffers of strength 2, which made
  # their release leaves up to 0.18 ns late. The leaves of a candidate must also arrive a guard
  # ahead of the latest register of the tree, since a new load delays them and the new flops
  # arrive about as late as their siblings.
  set fanout_limit 8
  set leaf_guard {slow 0.08 fast 0.03}
  set candidates {}
  dict for {name depth} $depths {
    if {$depth != $upper_depth} continue
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![dict exists $start_cells [$driver getName]]} continue
    if {[lindex [strength [$driver getMaster]] 1] < 4} continue
    set release_loads [llength [lmap iterm [net_loads $net] {
      if {[string match eco1_* [[$iterm getInst] getName]]} continue; set iterm }]]
    if {$release_loads >= $fanout_limit} continue
    set early 1
    foreach corner [dict keys $tree_latest] {
      set latest 0.0
      foreach iterm [net_loads $net] {
        set output [[$iterm getInst] findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set leaf [[$output getNet] getName]
        if {[dict exists $leaf_latest $corner $leaf]} {
          set latest [expr {max($latest, [dict get $leaf_latest $corner $leaf])}]
        }
      }
      if {$latest > [dict get $tree_latest $corner] - [dict get $leaf_guard $corner]} { set early 0 }
    }
    if {!$early} continue
    lappend candidates $name
  }
  set candidates [lsort $candidates]
  note "new leaf buffers: [llength $leaf_buffers], candidate upper nets: [llength $candidates]"

  # WIDEST RELEASE LEAF
  # A group wider than nine of ten release leaves of the same master takes the next stronger
  # buffer of the family, so that its longer wire does not make its flops late.
  set widths {}
  dict for {name depth} $depths {
    if {$depth != $upper_depth + 1} continue
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver getMaster] ne $leaf_master} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    lappend widths [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  set widths [lsort -integer $widths]
  set wide_leaf [lindex $widths [expr {int(0.9 * ([llength $widths] - 1))}]]
  lassign [strength $leaf_master] family drive
  set strong_master [$db findMaster ${family}_[expr {2 * $drive}]]
  note [format "release leaves of %s: %d, widest of nine in ten %.1f um" [$leaf_master getName] \
    [llength $widths] [expr {$wide_leaf / 1000.0}]]

  set sinks {}
  foreach buffer $leaf_buffers {
    foreach iterm [net_loads [[$buffer findITerm X] getNet]] {
      set inst [$iterm getInst]
      lappend sinks [list [$inst getName] {*}[center $inst] [[$iterm getMTerm] getName]]
    }
  }
  set groups [split_groups [lsort -index 0 $sinks] $fanout_limit]
  if {[llength $groups] != [llength $leaf_buffers]} {
    error "[llength $groups] groups of new flops for [llength $leaf_buffers] new leaf buffers"
  }

  # UPPER NET AND MASTER
  # Each group takes the nearest driver among the candidates that have no new buffer yet, so
  # no upper net gains more than one load. Two new buffers a net, joined shortest wire first,
  # made the slow corner's latest sink 0.018 ns later than one.
  set hung {}
  foreach buffer $leaf_buffers group $groups {
    set leaf [[$buffer findITerm X] getNet]
    set xs {}
    set ys {}
    foreach sink $group {
      lassign $sink name x y pin
      set iterm [[find_inst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect $leaf
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    set master [expr {$width > $wide_leaf && $strong_master ne "NULL" ? $strong_master : $leaf_master}]
    if {[$buffer getMaster] ne $master} {
      $buffer swapMaster $master
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]

    set best {}
    foreach name $candidates {
      if {[dict exists $hung $name]} continue
      lassign [center [net_driver [$block findNet $name]]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 1]} {
        set best [list $name $distance]
      }
    }
    if {![llength $best]} {
      error "no upper net left for [$buffer getName]"
    }
    lassign $best upper distance
    dict set hung $upper 1
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [$block findNet $upper]
    note [format "%s %s on %s, %.1f um from its driver, %d flops over %.1f um" [$buffer getName] \
      [$master getName] $upper [expr {$distance / 1000.0}] [llength $group] [expr {$width / 1000.0}]]
  }
  legalize
}
