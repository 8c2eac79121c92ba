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

# Halves along the longer side, cut so that the parts come out about equal in size.
proc even_groups {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set ordered [lsort -integer -index $axis [lsort -index 0 $items]]
  set parts [expr {int(ceil([llength $items] / double($size)))}]
  set cut [expr {int(round([llength $items] * ceil($parts / 2.0) / $parts))}]
  concat [even_groups [lrange $ordered 0 [expr {$cut - 1}]] $size] [even_groups [lrange $ordered $cut end] $size]
}

# Spans (x plus y, database units) of the release nets at a depth driven by a master, sorted.
proc net_spans {depths level master} {
  set widths {}
  dict for {name depth} $depths {
    if {$depth != $level} continue
    set net [$::block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver getMaster] ne $master} continue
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
  lsort -integer $widths
}

proc stronger {master} {
  lassign [strength $master] family drive
  $::db findMaster ${family}_[expr {2 * $drive}]
}

# Latest release arrival under a clock net at a corner, from the leaf nets below it.
proc latest_below {net corner} {
  set name [$net getName]
  if {[dict exists $::leaf_latest $corner $name]} { return [dict get $::leaf_latest $corner $name] }
  set latest 0.0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {![is_buffer $inst] || [string match eco1_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} { set latest [expr {max($latest, [latest_below $output $corner])}] }
  }
  return $latest
}

# A net that may take a new buffer: a release driver of strength 4 or more, room under the
# fanout limit, and registers below that arrive a guard ahead of the tree's latest, since a
# new load delays them and the new flops arrive about as late as their siblings.
proc early_upper_net {net fanout_limit} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![dict exists $::start_cells [$driver getName]]} { return 0 }
  if {[lindex [strength [$driver getMaster]] 1] < 4} { return 0 }
  set release_loads [llength [lmap iterm [net_loads $net] {
    if {[string match eco1_* [[$iterm getInst] getName]]} continue; set iterm }]]
  if {$release_loads >= $fanout_limit} { return 0 }
  foreach corner [dict keys $::tree_latest] {
    if {[latest_below $net $corner] > [dict get $::tree_latest $corner] - [dict get $::leaf_guard $corner]} { return 0 }
  }
  return 1
}

# The net among the candidates with the nearest driver that has taken no new buffer yet.
proc nearest_net {candidates hung x y} {
  set best {}
  foreach name $candidates {
    if {[dict exists $hung $name]} continue
    lassign [center [net_driver [$::block findNet $name]]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} { set best [list $name $distance] }
  }
  return $best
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
  # Nets at the level of the patch's choice. Release 1.1 put three new buffers behind each of
  # three buffers of strength 2, which made their release leaves up to 0.18 ns late.
  set fanout_limit 8
  set leaf_guard {slow 0.08 fast 0.03}
  set candidates {}
  set upper_masters {}
  dict for {name depth} $depths {
    if {$depth != $upper_depth} continue
    set driver [net_driver [$block findNet $name]]
    if {$driver ne "NULL"} { dict incr upper_masters [[$driver getMaster] getName] }
    if {[early_upper_net [$block findNet $name] $fanout_limit]} { lappend candidates $name }
  }
  set candidates [lsort $candidates]
  note "new leaf buffers: [llength $leaf_buffers], candidate upper nets: [llength $candidates]"

  # WIDEST RELEASE LEAF
  # A group wider than nine of ten release nets of its level and master takes the next stronger
  # buffer of the family, so that its longer wire does not make its flops late.
  set widths [net_spans $depths [expr {$upper_depth + 1}] $leaf_master]
  set wide_leaf [lindex $widths [expr {int(0.9 * ([llength $widths] - 1))}]]
  set strong_master [stronger $leaf_master]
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
  # no upper net gains more than one load, if that driver lies within 120 um. Two new buffers a
  # net, joined shortest wire first, made the slow corner's latest sink 0.018 ns later than one.
  set hung {}
  set far_buffers {}
  set upper_reach [expr {120 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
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

    set best [nearest_net $candidates $hung $x $y]
    if {[llength $best] && [lindex $best 1] <= $upper_reach} {
      lassign $best upper distance
      dict set hung $upper 1
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [$block findNet $upper]
      note [format "%s %s on %s, %.1f um from its driver, %d flops over %.1f um" [$buffer getName] \
        [$master getName] $upper [expr {$distance / 1000.0}] [llength $group] [expr {$width / 1000.0}]]
    } else {
      lappend far_buffers [list [$buffer getName] $x $y]
      note [format "%s %s, %d flops over %.1f um, no upper net within reach" [$buffer getName] \
        [$master getName] [llength $group] [expr {$width / 1000.0}]]
    }
  }

  # GRAFTS
  # Leaf buffers with no upper net within reach hang, eight at most, on a new buffer of the upper
  # level, which joins the level above it near the group. Their flops then sit as deep in the
  # tree as every other register, with short wires at each level, where a far upper net made
  # the leaves behind its driver up to 0.04 ns later than the tree's latest register.
  set graft_master [$db findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $upper_masters] 0]]
  set graft_widths [net_spans $depths $upper_depth $graft_master]
  set wide_graft [lindex $graft_widths [expr {int(0.9 * ([llength $graft_widths] - 1))}]]
  set graft_candidates {}
  dict for {name depth} $depths {
    if {$depth != $upper_depth - 1} continue
    if {[early_upper_net [$block findNet $name] $fanout_limit]} { lappend graft_candidates $name }
  }
  set graft_candidates [lsort $graft_candidates]
  note "grafts: [llength $far_buffers] leaf buffers, [llength $graft_candidates] candidate nets a level up"
  set graft_file [open $out/clock_cells.txt w]
  set serial 0
  foreach graft [even_groups [lsort -index 0 $far_buffers] $fanout_limit] {
    set xs [lmap item $graft { lindex $item 1 }]
    set ys [lmap item $graft { lindex $item 2 }]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set best [nearest_net $graft_candidates $hung $x $y]
    if {![llength $best]} { error "no clock net a level up for a graft at $x $y" }
    lassign $best upper distance
    dict set hung $upper 1

    incr serial
    set name eco1_clock_graft_$serial
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set master [expr {$width > $wide_graft && [stronger $graft_master] ne "NULL" ? [stronger $graft_master] : $graft_master}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block eco1_clknet_graft_$serial]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$block findNet $upper]
    [$inst findITerm X] connect $net
    foreach item $graft {
      set input [[find_inst [lindex $item 0]] findITerm A]
      $input disconnect
      $input connect $net
    }
    puts $graft_file "clock $name"
    note [format "%s %s on %s, %.1f um from its driver, %d leaf buffers over %.1f um" $name [$master getName] $upper \
      [expr {$distance / 1000.0}] [llength $graft] [expr {$width / 1000.0}]]
  }
  close $graft_file
  legalize
}
