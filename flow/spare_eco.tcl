source flow/settings.tcl
set start_db [expr {[info exists ::env(ROI_ECO_START)] ? $::env(ROI_ECO_START) : "$build_dir/final/$top.odb"}]
set out [expr {[info exists ::env(ROI_ECO_OUT)] ? $::env(ROI_ECO_OUT) : "$build_dir/spare_eco"}]
set step [expr {[info exists ::env(ROI_ECO_STEP)] ? $::env(ROI_ECO_STEP) : "patch"}]
file mkdir $out

read_corner_libraries
read_db $start_db
set ::clock_tree_built 1
source $rc_script
set_corner_rc

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_layers -clock $clock_trunk_layers

set report_file $out/[expr {$step eq "start" ? "start" : "spare_eco"}].rpt
set report [open $report_file w]
puts $report "Metal-only ECO on $start_db with $::env(ROI_ECO_PATCH)"
close $report
proc note {text} {
  set report [open $::report_file a]
  puts $report $text
  close $report
  puts $text
}

# SPARES
# Kinds of the patch and the cells that serve each. A patch may also name a cell (without the
# kit prefix) to take that strength alone.
set spare_kinds {
  inv        {sg13g2_inv_1 sg13g2_inv_4}
  buf        {sg13g2_buf_2 sg13g2_buf_8}
  delay      {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
  nand2      {sg13g2_nand2_1 sg13g2_nand2_2}
  nor2       {sg13g2_nor2_1 sg13g2_nor2_2}
  a21oi      {sg13g2_a21oi_1}
  a22oi      {sg13g2_a22oi_1}
  o21ai      {sg13g2_o21ai_1}
  mux2       {sg13g2_mux2_1}
  xor2       {sg13g2_xor2_1}
  xnor2      {sg13g2_xnor2_1}
  flop       {sg13g2_sdfrbpq_1}
  clock_gate {sg13g2_slgcp_1}
  tiehi      {sg13g2_tiehi}
}
set tie_masters {sg13g2_tielo sg13g2_tiehi}

proc masters_of {kind} {
  if {[dict exists $::spare_kinds $kind]} {
    return [dict get $::spare_kinds $kind]
  }
  foreach masters [dict values $::spare_kinds] {
    if {"sg13g2_$kind" in $masters} { return [list sg13g2_$kind] }
  }
  error "no spare kind or cell $kind"
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

proc is_tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_masters} { return 1 }
  }
  return 0
}

proc is_high_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} { return 1 }
  }
  return 0
}

# Clock port that reaches a flop's clock pin through buffers, inverters and clock gates, with its
# edge, or an empty list.
proc flop_clock {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]] }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_inv_* { set inverted [expr {!$inverted}]; set next A }
      sg13g2_buf_* - sg13g2_dlygate* { set next A }
      sg13g2_*gcp_* { set next CLK }
      default { return {} }
    }
    set net [[$driver findITerm $next] getNet]
  }
  return {}
}

# The spare clock gate that drives a spare flop's clock pin, or an empty string for a flop on a
# lane clock, which hangs on the lane's tree directly.
proc flop_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {$master eq $::spare_clock_gate && [string match $::spare_prefix* [$driver getName]]} { return [$driver getName] }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A spare is free while its inputs sit on tie nets (or, for a clock pin, on its clock) and its
# outputs drive nothing but other spares. A flop is also taken once an earlier fix has given its
# cluster's clock gate an enable, since a new register there would load with that enable.
proc gate_is_held {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] ne $::spare_clock_gate} { return 1 }
    foreach pin {GATE SCE} {
      if {![is_tie_net [[$gate findITerm $pin] getNet]] || [is_high_net [[[$gate findITerm $pin] getNet] getName]]} { return 0 }
    }
  }
  return 1
}

# An input on the tie-high net is idle, as one on a tie-low net is, but for a clock gate's enable:
# a gate whose GATE a fix moved there passes the clock.
proc spare_is_free {inst} {
  set flop [expr {[[$inst getMaster] getName] eq $::spare_flop}]
  set gate [expr {[[$inst getMaster] getName] eq $::spare_clock_gate}]
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL"} continue
    if {$pin eq "CLK" && $flop && ![gate_is_held $net]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![string match spare_c* [[$load getInst] getName]]} { return 0 }
      }
    } elseif {$pin ne "CLK" && ![is_tie_net $net]} {
      return 0
    } elseif {$gate && $pin ne "CLK" && [is_high_net [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A free spare flop's clock is traced to its port once, at the start.
set spares {}
set spare_clocks {}
set spare_masters [concat {*}[dict values $spare_kinds]]
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} continue
  set master [[$inst getMaster] getName]
  if {$master ni $spare_masters || ![spare_is_free $inst]} continue
  dict set spares [$inst getName] [list $master $cluster {*}[centre $inst]]
  if {$master eq $spare_flop} {
    set source [flop_clock $inst]
    if {[lindex $source 1] ne "rise"} { error "spare flop [$inst getName] has no clock traced to a port on its rising edge" }
    dict set spare_clocks [$inst getName] [lindex $source 0]
  }
}
note "free spares at the start: [dict size $spares]"
set flop_counts {}
dict for {name clock} $spare_clocks { dict incr flop_counts $clock }
note "free spare flops by clock: [lsort -stride 2 $flop_counts]"
if {![dict size $spares]} { error "$start_db holds no free spare" }

# START STATE
# Every cell with its master, place and orientation, to prove at the end that none changed.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# PATCH
# cell NAME KIND [at=X,Y] [clock=CLOCK] PIN=NET ...   a new cell on the nearest free spare of KIND
# connect INST/PIN NET                                moves a pin of the layout onto NET
# A net is @INST/PIN (the net on that pin in the start database), a net of the layout by name,
# or a new net, made on first use. Spare inputs that the patch leaves out stay on their tie cells.
# A pin given as 1 goes to a logic one of the spare's cluster. A flop takes a spare flop on the
# clock port given by clock= (core_clk by default), and may also give gate.GATE and gate.SCE, the
# enable and scan enable of its cluster's clock gate, where its spare flop has one. at= places a
# cell (a repeater, say) by the point given in um instead of by the middle of the cells it joins.
proc find_iterm {path} {
  set index [string last / $path]
  set inst [$::block findInst [string range $path 0 [expr {$index - 1}]]]
  if {$index < 1 || $inst eq "NULL"} { error "patch names a missing instance in $path" }
  set iterm [$inst findITerm [string range $path [expr {$index + 1}] end]]
  if {$iterm eq "NULL"} { error "patch names a missing pin $path" }
  return $iterm
}

proc resolve_net {reference} {
  if {[string index $reference 0] ne "@"} { return $reference }
  set net [[find_iterm [string range $reference 1 end]] getNet]
  if {$net eq "NULL"} { error "$reference has no net" }
  return [$net getName]
}

set file [open $::env(ROI_ECO_PATCH)]
set patch_lines [split [read $file] \n]
close $file
set patch_cells {}
set moves {}
set places {}
set gate_pins {}
set flop_clocks {}
foreach line $patch_lines {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    cell {
      lassign $words - name kind
      if {[dict exists $patch_cells $name]} { error "cell $name given twice" }
      set pins {}
      foreach pair [lrange $words 3 end] {
        if {![regexp {^([^=]+)=(.+)$} $pair -> pin reference]} { error "bad connection $pair in: $line" }
        if {$pin eq "at"} {
          if {![regexp {^([0-9.]+),([0-9.]+)$} $reference -> x y]} { error "bad place $reference in: $line" }
          dict set places $name [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
          continue
        }
        if {$pin eq "clock"} {
          if {[$block findBTerm $reference] eq "NULL"} { error "clock $reference is no port, in: $line" }
          dict set flop_clocks $name $reference
          continue
        }
        if {[string match gate.* $pin]} {
          if {[string range $pin 5 end] ni {GATE SCE}} { error "bad clock gate pin $pin in: $line" }
          dict set gate_pins $name [string range $pin 5 end] [resolve_net $reference]
          continue
        }
        dict set pins $pin [expr {$reference eq "1" ? "1" : [resolve_net $reference]}]
      }
      set masters [masters_of $kind]
      if {[dict exists $gate_pins $name] && $spare_flop ni $masters} { error "$name is no flop, so it has no clock gate" }
      if {[dict exists $flop_clocks $name] && $spare_flop ni $masters} { error "$name is no flop, so it takes no clock=" }
      if {$spare_flop in $masters && ![dict exists $flop_clocks $name]} { dict set flop_clocks $name core_clk }
      if {$spare_flop in $masters} {
        if {![dict exists $pins RESET_B]} {
          error "flop $name gives no RESET_B: a spare flop is held in reset, so the patch must name a reset net or 1"
        }
        set reset [dict get $pins RESET_B]
        if {$reset ne "1" && [is_tie_net [$block findNet $reset]] && ![is_high_net $reset]} {
          error "flop $name has RESET_B on a tie-low net, which holds it in reset"
        }
        if {![dict exists $pins Q]} { error "flop $name gives no Q" }
        if {[dict exists $pins SCD] != [dict exists $pins SCE]} { error "flop $name gives one of SCD and SCE without the other" }
      }
      dict set patch_cells $name [list $masters $pins $kind]
    }
    connect {
      if {[llength $words] != 3} { error "bad line: $line" }
      find_iterm [lindex $words 1]
      lappend moves [lindex $words 1] [resolve_net [lindex $words 2]]
    }
    default {
      error "unknown patch line: $line"
    }
  }
}
dict for {cell enables} $gate_pins {
  if {[dict size $enables] != 2} { error "flop $cell gives one of gate.GATE and gate.SCE without the other" }
}
note "patch: [dict size $patch_cells] cells, [expr {[llength $moves] / 2}] pin moves"

# MAPPING
# Each cell takes the nearest free spare of its kind from the middle of the cells that it joins:
# the driver of each input net (a cell of the layout or a spare already mapped), the pins moved
# onto its output net, and mapped spares that its output drives. Other loads of its input nets
# are left out, because a high-fanout input would pull the cell, and the cells mapped after it,
# away from the logic it serves.
proc is_output {masters pin} {
  set mterm [[[ord::get_db] findMaster [lindex $masters 0]] findMTerm $pin]
  if {$mterm eq "NULL"} { error "[lindex $masters 0] has no pin $pin" }
  expr {[$mterm getIoType] eq "OUTPUT"}
}

proc patch_driver {name} {
  dict for {cell entry} $::patch_cells {
    lassign $entry masters pins
    dict for {pin net} $pins {
      if {$net eq $name && [is_output $masters $pin]} { return $cell }
    }
  }
  return ""
}

# Points of the cells that a cell joins, and the patch cells not yet mapped that drive its inputs.
proc joined_points {cell} {
  lassign [dict get $::patch_cells $cell] masters pins
  set points {}
  set waiting {}
  dict for {pin name} $pins {
    if {$name eq "1"} continue
    if {[is_output $masters $pin]} {
      foreach {path target} $::moves {
        if {$target eq $name} { lappend points [centre [[find_iterm $path] getInst]] }
      }
      dict for {other spare} $::mapped {
        lassign [dict get $::patch_cells $other] other_masters other_pins
        dict for {other_pin net} $other_pins {
          if {$net eq $name && ![is_output $other_masters $other_pin]} { lappend points [lrange [dict get $::spares $spare] 2 3] }
        }
      }
      continue
    }
    set driver [patch_driver $name]
    if {$driver ne ""} {
      if {[dict exists $::mapped $driver]} {
        lappend points [lrange [dict get $::spares [dict get $::mapped $driver]] 2 3]
      } else {
        lappend waiting $driver
      }
      continue
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match spare_c* [[$iterm getInst] getName]]} {
        lappend points [centre [$iterm getInst]]
      }
    }
  }
  list $points $waiting
}

# A flop takes only a spare flop on its clock.
proc nearest_spare {masters x y {clock {}}} {
  set best {}
  set best_distance {}
  dict for {name spare} $::spares {
    lassign $spare master cluster sx sy
    if {$master ni $masters || [dict exists $::taken $name]} continue
    if {$clock ne "" && $master eq $::spare_flop && [dict get $::spare_clocks $name] ne $clock} continue
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# A cell waits for the patch cells that drive it. Where new cells drive each other in a loop, the
# first cell with any placed neighbour goes ahead.
set mapped {}
set mapped_distance {}
set taken {}
set bound [expr {round($spare_bound * $units)}]
while {[dict size $mapped] < [dict size $patch_cells]} {
  set next {}
  set fallback {}
  dict for {cell entry} $patch_cells {
    if {[dict exists $mapped $cell]} continue
    if {[dict exists $places $cell]} {
      set next [list $cell [list [dict get $places $cell]]]
      break
    }
    lassign [joined_points $cell] points waiting
    if {![llength $points]} continue
    if {![llength $waiting]} {
      set next [list $cell $points]
      break
    }
    if {$fallback eq ""} { set fallback [list $cell $points] }
  }
  if {$next eq ""} { set next $fallback }
  if {$next eq ""} {
    error "no cell of the layout places the cells left: [lmap cell [dict keys $patch_cells] { if {[dict exists $mapped $cell]} continue; set cell }]"
  }
  lassign $next cell points
  lassign [dict get $patch_cells $cell] masters pins kind
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set clock [expr {[dict exists $flop_clocks $cell] ? [dict get $flop_clocks $cell] : ""}]
  lassign [nearest_spare $masters $x $y $clock] best best_distance
  if {$best eq ""} { error "no free spare for $cell ($kind[expr {$clock ne "" ? " on $clock" : ""}])" }
  set origin [expr {[dict exists $places $cell] ? "the place given" : "the middle of the cells it joins"}]
  if {$best_distance > $bound} {
    error [format "cell %s (%s): the nearest free spare %s is %.1f um from %s, beyond the bound of %.0f um" \
      $cell $kind $best [expr {$best_distance / double($units)}] $origin $spare_bound]
  }
  dict set mapped $cell $best
  dict set taken $best 1
  dict set mapped_distance $cell $best_distance
  note [format "map %s -> %s (%s, cluster %s), %.1f um from %s (%d points)" $cell $best \
    {*}[lrange [dict get $spares $best] 0 1] [expr {$best_distance / double($units)}] $origin [llength $points]]
}

# SPARE FLOPS
# A mapped flop on core_clk is clocked by its cluster's clock gate. The patch may move the gate's
# GATE and SCE onto nets of the layout (a gated register); otherwise GATE goes to the cluster's
# logic one and SCE may stay low, because GATE high passes the clock in both modes. A spare flop
# on a lane clock hangs on the lane's tree directly, as the lanes hold no clock gate: it is
# clocked as it stands, and a register with an enable takes a multiplexer in the patch.
set flop_spares [lmap cell [dict keys $mapped] {
  if {$spare_flop ni [lindex [dict get $patch_cells $cell] 0]} continue
  set cell
}]
set gate_enables {}
set gate_owner {}
foreach cell $flop_spares {
  set flop [$block findInst [dict get $mapped $cell]]
  set gate [flop_gate $flop]
  if {$gate eq ""} {
    if {[dict exists $gate_pins $cell]} {
      error "flop $cell takes [$flop getName] on [dict get $flop_clocks $cell], which has no clock gate: give its enable through a mux2"
    }
    note "flop $cell: [$flop getName] hangs on the tree of [dict get $flop_clocks $cell] with no clock gate"
    continue
  }
  dict set taken $gate 1
  foreach pin {GATE SCE} {
    set net [[[$block findInst $gate] findITerm $pin] getNet]
    if {![is_tie_net $net] || [is_high_net [$net getName]]} {
      error "clock gate $gate of $cell already has $pin on [$net getName], which an earlier fix gave it"
    }
  }
  set enables [expr {[dict exists $gate_pins $cell] ? [dict get $gate_pins $cell] : [dict create GATE 1]}]
  if {[dict exists $gate_owner $gate] && [dict get $gate_enables $gate] ne $enables} {
    error "$cell and [dict get $gate_owner $gate] share the clock gate $gate with different enables"
  }
  dict set gate_enables $gate $enables
  dict set gate_owner $gate $cell
}

# LOGIC ONE
# A pin that the patch ties to 1 goes to the net of its cluster's tie-high cell, which drives
# inputs of spare_high_pins from placement on (release 3.0) and so stands in the netlist; the cell is
# not used up. A tie-high cell with no connection at all, as in the layouts of releases 2.2 and
# 2.3, is left out by a netlist reader, and sign-off counts it as an added cell once it drives a
# net. For a fix on such a layout the logic one still comes from a spare inverter of the cluster
# whose input sits on the cluster's tie-low net, the route of release 2.3's fix; that inverter is
# then taken.
set one_cells {}
proc tie_high_net {cluster} {
  set inst [$::block findInst ${::spare_prefix}${cluster}_[string map {sg13g2_ {}} $::spare_tie_high]_0]
  if {$inst eq "NULL"} { return "" }
  set net [[$inst findITerm L_HI] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} { return "" }
  return $net
}
proc cluster_one {cluster} {
  if {[dict exists $::one_cells $cluster]} { return [dict get $::one_cells $cluster] }
  set high [tie_high_net $cluster]
  if {$high ne ""} {
    set tie [[lindex [lmap iterm [$high getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getInst]
    dict set ::one_cells $cluster [list [$tie getName] [$high getName] tiehi]
    note "logic one of cluster $cluster: [$tie getName] on [$high getName]"
    return [dict get $::one_cells $cluster]
  }
  foreach master {sg13g2_inv_1 sg13g2_inv_4} {
    dict for {name spare} $::spares {
      lassign $spare spare_master spare_cluster
      if {$spare_master ne $master || $spare_cluster ne $cluster || [dict exists $::taken $name]} continue
      set input [[[$::block findInst $name] findITerm A] getNet]
      if {![is_tie_net $input] || [is_high_net [$input getName]]} continue
      dict set ::taken $name 1
      dict set ::one_cells $cluster [list $name ${::spare_prefix}${cluster}_one inverter]
      note "logic one of cluster $cluster: $name on [$input getName] (its tie-high cell has no load)"
      return [dict get $::one_cells $cluster]
    }
  }
  error "cluster $cluster has neither a tie-high cell with a load nor a free inverter on its tie-low net for a logic one"
}
proc cluster_of {inst_name} {
  if {![regexp {^spare_c(\d+)_} $inst_name -> cluster]} { error "$inst_name is no spare" }
  return $cluster
}
dict for {cell spare} $mapped {
  dict for {pin net} [lindex [dict get $patch_cells $cell] 1] {
    if {$net eq "1"} { cluster_one [cluster_of $spare] }
  }
}
dict for {gate enables} $gate_enables {
  dict for {pin net} $enables {
    if {$net eq "1"} { cluster_one [cluster_of $gate] }
  }
}

# Unless the patch gives SCD and SCE, a flop is spliced into the nearest scan chain after the
# nearest flop P on the rising edge of its own clock that is neither a synchroniser first stage
# nor the last of its chain: SCD on P's Q, SCE on P's scan enable, and the flop after P takes the
# new Q. Chains never cross clocks, so a spare flop on rx_clk<k> goes into lane chain k, after
# one of its rising-edge flops, which follow the falling-edge ones, and the order stays.
set chains {}
set chain_header {}
set splices {}
set splice_flops [lmap cell $flop_spares {
  if {[dict exists [lindex [dict get $patch_cells $cell] 1] SCD]} continue
  set cell
}]
if {[llength $splice_flops]} {
  set chain_file [expr {[info exists ::env(ROI_ECO_SCAN_CHAINS)] ? $::env(ROI_ECO_SCAN_CHAINS) : "$build_dir/place/scan_chains.txt"}]
  if {![file exists $chain_file]} { error "no scan chain list $chain_file for the spare flops of the patch" }
  set file [open $chain_file]
  foreach line [split [read $file] \n] {
    if {[string match #* $line]} {
      lappend chain_header $line
      continue
    }
    if {[string trim $line] eq ""} continue
    lassign [regexp -all -inline {\S+} $line] chain order name clock edge
    dict lappend chains $chain [list $name $clock $edge]
  }
  close $file
}
foreach cell $splice_flops {
  set spare [dict get $mapped $cell]
  set want [dict get $flop_clocks $cell]
  lassign [lrange [dict get $spares $spare] 2 3] x y
  set best {}
  set best_distance {}
  dict for {chain members} $chains {
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      lassign [lindex $members $index] name clock edge
      if {$clock ne $want || $edge ne "rise" || [string match *stage1* $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "scan chain $chain names a missing flop $name" }
      lassign [centre $inst] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $index]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no scan chain flop on the rising edge of $want for $cell" }
  lassign $best chain index
  set members [dict get $chains $chain]
  set previous [lindex $members $index 0]
  set following [lindex $members [expr {$index + 1}] 0]
  dict set chains $chain [linsert $members [expr {$index + 1}] [list $spare $want rise]]
  lappend splices $spare $previous $following
  note [format "scan: %s into chain %s after %s (%.1f um) and before %s" $spare $chain $previous \
    [expr {$best_distance / double($units)}] $following]
}

# PATCHED ENDPOINTS
# Endpoints behind every moved pin, the D and SCD of each new flop and the enable of each clock
# gate that the patch drives, whose slack the stage reports before and after.
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set patched_endpoints {}
foreach {path net} $moves {
  foreach pin [get_fanout -from [sta::db_to_sta_pin [find_iterm $path]] -endpoints_only] {
    dict set patched_endpoints [get_full_name $pin] $pin
  }
}
foreach cell $flop_spares {
  set flop [$block findInst [dict get $mapped $cell]]
  foreach pin {D SCD} {
    set pin [sta::db_to_sta_pin [$flop findITerm $pin]]
    dict set patched_endpoints [get_full_name $pin] $pin
  }
}
foreach {spare previous following} $splices {
  set pin [sta::db_to_sta_pin [[$block findInst $following] findITerm SCD]]
  dict set patched_endpoints [get_full_name $pin] $pin
}
dict for {gate enables} $gate_enables {
  if {[dict get $enables GATE] eq "1"} continue
  set pin [sta::db_to_sta_pin [[$block findInst $gate] findITerm GATE]]
  dict set patched_endpoints [get_full_name $pin] $pin
}
set patched_endpoints [dict values $patched_endpoints]

# TIMING
# Setup and hold of the whole block and of the patched endpoints, at each corner.
proc endpoint_slack {pins corner side} {
  set worst {}
  foreach pin $pins {
    foreach path [find_timing_paths -to $pin -path_delay $side -corner $corner] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# TIMING OF THE START
# A session times one mode after the other and cannot go back, so the start database is timed
# in a session of its own, ahead of the patch.
if {$step eq "start"} {
  read_corner_parasitics $out
  set file [open $out/start_endpoints.txt w]
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      set_mode shift
      read_sdc $shift_sdc
      set_propagated_clock [all_clocks]
    }
    report_corners $out/start_$mode.rpt "constraints of $mode, extracted parasitics of $start_db"
    foreach corner [dict keys $corner_libs] {
      foreach side {max min} {
        puts $file [list $mode $corner $side [endpoint_slack $patched_endpoints $corner $side]]
      }
    }
  }
  close $file
  foreach corner [dict keys $corner_libs] { file delete $out/${top}_$corner.spef }
  exit
}

# CONNECTIONS
# Every net that a pin joins or leaves is rerouted: the spares' tie nets, the nets of moved pins
# before and after, and the new nets.
set touched {}

# Spares, their tie nets and some nets of the layout are dont_touch, which also bars a change of
# connection. The flag is lifted for the move alone and put back after it.
proc move_iterm {iterm name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    note "new net $name"
  }
  set old [$iterm getNet]
  # A pin that already sits on the net (an input of spare_high_pins on the tie-high net) stays.
  if {$old ne "NULL" && [$old getName] eq $name} return
  set objects [lmap object [list [$iterm getInst] $old $net] { if {$object eq "NULL"} continue; set object }]
  set flags [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects { $object setDoNotTouch 0 }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $objects flag $flags { $object setDoNotTouch $flag }
  dict set ::touched $name 1
}

dict for {cluster entry} $one_cells {
  lassign $entry cell net route
  if {$route eq "inverter"} {
    move_iterm [[$block findInst $cell] findITerm Y] $net
  }
}
proc pin_net {inst net} {
  if {$net ne "1"} { return $net }
  lindex [dict get $::one_cells [cluster_of $inst]] 1
}

dict for {cell spare} $mapped {
  set inst [$block findInst $spare]
  dict for {pin net} [lindex [dict get $patch_cells $cell] 1] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$spare ([[$inst getMaster] getName]) has no pin $pin" }
    move_iterm $iterm [pin_net $spare $net]
  }
}
foreach {path net} $moves {
  move_iterm [find_iterm $path] $net
}

dict for {gate enables} $gate_enables {
  dict for {pin net} $enables {
    set net [pin_net $gate $net]
    move_iterm [[$block findInst $gate] findITerm $pin] $net
    note "clock gate $gate: $pin on $net"
  }
}

foreach {spare previous following} $splices {
  set flop [$block findInst $spare]
  set previous [$block findInst $previous]
  move_iterm [$flop findITerm SCD] [[[$previous findITerm Q] getNet] getName]
  move_iterm [$flop findITerm SCE] [[[$previous findITerm SCE] getNet] getName]
  move_iterm [[$block findInst $following] findITerm SCD] [[[$flop findITerm Q] getNet] getName]
}

# TIE-HIGH LOADS
# A tie-high cell that a patch leaves with no load drops out of the netlist, as the unconnected
# cells of releases 2.2 and 2.3 did, and sign-off's cell count would then miss it (a removed cell,
# by the count that found the added one; no such layout has been signed off). Where the patch
# moved every load off a cluster's tie-high net (both spare flops onto reset nets, with their gate
# on enables of the layout), the first input on a tie-low net of a free spare of the cluster, no
# flop or clock gate, moves onto the tie-high net. The spare stays free, as an input at 1 is as
# idle as one at 0 behind an open output.
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![is_high_net $name]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads]} continue
  set cluster [cluster_of [[[lindex [$net getITerms] 0] getInst] getName]]
  set moved ""
  dict for {spare entry} $spares {
    lassign $entry master spare_cluster
    if {$spare_cluster ne $cluster || [dict exists $taken $spare] || $master in [list $spare_flop $spare_clock_gate]} continue
    foreach iterm [signal_iterms [$block findInst $spare]] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
      if {![is_tie_net [$iterm getNet]] || [is_high_net [[$iterm getNet] getName]]} continue
      move_iterm $iterm $name
      set moved "$spare/[[$iterm getMTerm] getName]"
      break
    }
    if {$moved ne ""} break
  }
  if {$moved eq ""} { error "the tie-high net $name of cluster $cluster is left with no load, and no free spare of the cluster can take it" }
  note "tie-high net $name keeps a load: $moved"
}

# The timer must see each new flop's clock at its clock pin, through its clock gate if it has one.
foreach cell $flop_spares {
  set spare [dict get $mapped $cell]
  set want [dict get $flop_clocks $cell]
  set clocks [lmap clock [get_property [sta::db_to_sta_pin [[$block findInst $spare] findITerm CLK]] clocks] { get_name $clock }]
  if {$want ni $clocks} { error "the timer sees no $want at $spare/CLK ($cell)" }
  note "$cell: $spare/CLK clocked by [join $clocks]"
}

# A new flop takes data from registers of its own clock only: one of another clock in the cone of
# its D would be a crossing that no synchronizer guards, as when a lane register's patch forgets
# clock=. Ports are left out of this check, the timer's crossing bounds being the SDC's.
foreach cell $flop_spares {
  set spare [dict get $mapped $cell]
  set want [dict get $flop_clocks $cell]
  set foreign {}
  foreach start [get_fanin -to [sta::db_to_sta_pin [[$block findInst $spare] findITerm D]] -startpoints_only] {
    if {![get_property $start is_register_clock]} continue
    foreach clock [get_property $start clocks] {
      if {[get_name $clock] ne $want} { dict set foreign [get_name $clock] [get_full_name $start] }
    }
  }
  if {[dict size $foreign]} {
    error "flop $cell on $want takes data from [join [lmap {clock pin} $foreign { string cat $pin " ($clock)" }] {, }]: give clock= of its data"
  }
}

# Nets that the start database left without wires are routed too.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  dict set touched [$net getName] 1
  incr unrouted
}
note "nets without wires in the start database: $unrouted"

# Each touched net must have exactly one driver and a load, or be a tie net left with no load.
dict for {name -} $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || (!$loads && ![is_tie_net $net])} {
    error "net $name has $drivers drivers and $loads loads after the patch"
  }
}
note "nets touched by the patch: [dict size $touched]"

# ROUTING
# The router moves neighbours to make way for new wires, and no net setting stops it. Every net
# outside the patch is therefore held: its wire is set aside and its shapes stand in as special
# wiring, which the router only avoids, and the wire goes back after routing. Where held wiring
# leaves a pin no way in, the held nets at the violation are released and routed again, with a
# reach that grows each time the violation is seen.
set route_layer_order {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
set release_reach {400 1500 3000 6000}
set release_rounds 6
set held_bin 10000
set rerouted_nets {}
set released_nets {}

proc hold_nets {free} {
  array unset ::held_bins
  set held {}
  set shape [odb::dbShape]
  set items [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $items begin $wire
    while {[$items next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      for {set bx [expr {[$shape xMin] / $::held_bin}]} {$bx <= [$shape xMax] / $::held_bin} {incr bx} {
        for {set by [expr {[$shape yMin] / $::held_bin}]} {$by <= [$shape yMax] / $::held_bin} {incr by} {
          lappend ::held_bins($bx,$by) [$net getName]
        }
      }
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] $wire
  }
  return $held
}

proc free_held_net {name} {
  set net [$::block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}

proc restore_nets {held} {
  dict for {name wire} $held {
    free_held_net $name
    $wire attach [$::block findNet $name]
  }
}

# Held nets with a shape on the layer of a violation or the two on each side, within reach of it.
# The report names held nets only as fixed metal, so they are found by place.
proc nets_at_violations {file held} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set names {}
  set pattern {bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)}
  foreach {- x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    set key [format "%s %.0f %.0f" $layer $x1 $y1]
    set seen [expr {[info exists ::violations_seen($key)] ? $::violations_seen($key) : 0}]
    set ::violations_seen($key) [expr {$seen + 1}]
    set reach [lindex $::release_reach [expr {min($seen, [llength $::release_reach] - 1)}]]
    set x1 [expr {round($x1 * $::units) - $reach}]
    set y1 [expr {round($y1 * $::units) - $reach}]
    set x2 [expr {round($x2 * $::units) + $reach}]
    set y2 [expr {round($y2 * $::units) + $reach}]
    set index [lsearch $::route_layer_order $layer]
    set layers [lrange $::route_layer_order [expr {max(0, $index - 2)}] [expr {$index + 2}]]
    set candidates {}
    for {set bx [expr {$x1 / $::held_bin}]} {$bx <= $x2 / $::held_bin} {incr bx} {
      for {set by [expr {$y1 / $::held_bin}]} {$by <= $y2 / $::held_bin} {incr by} {
        if {[info exists ::held_bins($bx,$by)]} { foreach name $::held_bins($bx,$by) { dict set candidates $name 1 } }
      }
    }
    set found {}
    foreach name [dict keys $candidates] {
      if {![dict exists $held $name] || [dict exists $names $name]} continue
      foreach swire [[$::block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            set box_layers [lmap each [$via getBoxes] { [$each getTechLayer] getName }]
          } else {
            set box_layers [list [[$box getTechLayer] getName]]
          }
          foreach each $box_layers {
            if {$each in $layers} {
              dict set names $name 1
              dict set found $name 1
            }
          }
        }
      }
    }
    note [format "  violation %s, reach %.1f um: %s" $key [expr {$reach / double($::units)}] \
      [expr {[dict size $found] ? [join [dict keys $found]] : "no held net"}]]
  }
  return [dict keys $names]
}

proc detail_route {} {
  detailed_route -bottom_routing_layer $::detail_bottom_layer -top_routing_layer $::detail_top_layer \
    -output_drc $::out/drc.rpt -verbose 1
  set handle [open $::out/drc.rpt]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}

# Reroutes the nets given, with every other net held, and stops on any violation left.
proc reroute {nets} {
  set ::rerouted_nets [dict merge $::rerouted_nets $nets]
  set held [hold_nets $nets]
  note "reroute [dict size $nets] nets, [dict size $held] held"
  global_route -start_incremental
  dict for {name -} $nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set violations [detail_route]
  array unset ::violations_seen
  for {set round 1} {$violations && $round <= $::release_rounds} {incr round} {
    # Where no held wire lies within reach, the reach grows at once: a violation against a pin of
    # a held net, which no release can move, needs the held wires around it moved instead (the
    # trial fix on release 4.0's layout, run rel40c: the cluster's tie-low net against a pin of
    # u_roi_merge.packet_trigger[9] at 0.4 um).
    set names {}
    for {set widen 0} {![llength $names] && $widen < [llength $::release_reach]} {incr widen} {
      set names [nets_at_violations $::out/drc.rpt $held]
    }
    note "release round $round: $violations violations, [llength $names] held nets near them"
    if {![llength $names]} break
    global_route -start_incremental
    foreach name $names {
      free_held_net $name
      odb::dbWire_destroy [dict get $held $name]
      dict unset held $name
      dict set ::released_nets $name 1
      dict set ::rerouted_nets $name 1
    }
    global_route -end_incremental
    set violations [detail_route]
  }
  restore_nets $held
  note "violations after routing: $violations"
  if {$violations} { error "$violations routing violations left, see $::out/drc.rpt" }
}

reroute $touched

proc record_timing {name mode} {
  report_corners $::out/${name}_$mode.rpt "constraints of $mode, extracted parasitics $name the patch"
  foreach corner [dict keys $::corner_libs] {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set figure [list [expr {1e9 * [sta::worst_slack_scene $scene $side]}] [endpoint_slack $::patched_endpoints $corner $side]]
      dict set ::timing $name $mode $corner $side $figure
    }
  }
}

# Patched endpoints that miss setup or hold at either corner, after the hold rounds.
set missed {}
proc missed_endpoints {mode} {
  foreach pin $::patched_endpoints {
    foreach corner [dict keys $::corner_libs] {
      foreach side {max min} {
        set slack [endpoint_slack [list $pin] $corner $side]
        if {$slack ne "" && $slack < 0.0} {
          lappend ::missed [format "%s %s %s %s %.3f ns" [get_full_name $pin] $mode $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] $slack]
        }
      }
    }
  }
}

# HOLD ON PATCHED PATHS
# A patched endpoint short of hold at either corner gets a spare delay cell in front of it, from
# the nearest cluster, sized by the shortfall, and the nets whose pins moved are routed again,
# the tie net that the cell leaves among them. The nearest cell of the step wins, then any delay
# cell or buffer.
set delay_steps {0.1 sg13g2_buf_1 0.3 sg13g2_dlygate4sd1_1 1e9 sg13g2_dlygate4sd3_1}
set hold_rounds 3
set hold_cells 0

proc repair_patched_hold {mode} {
  for {set round 1} {$round <= $::hold_rounds} {incr round} {
    set short {}
    foreach pin $::patched_endpoints {
      foreach corner [dict keys $::corner_libs] {
        set slack [endpoint_slack [list $pin] $corner min]
        if {$slack ne "" && $slack < 0.0} {
          if {![dict exists $short $pin] || $slack < [dict get $short $pin]} { dict set short $pin $slack }
        }
      }
    }
    if {![dict size $short]} {
      note "$mode: patched endpoints meet hold"
      return
    }
    set ::touched {}
    dict for {pin slack} $short {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [centre [$iterm getInst]] x y
      set shortfall [expr {$::hold_margin - $slack}]
      foreach {limit master} $::delay_steps {
        if {$shortfall <= $limit} break
      }
      set name [lindex [nearest_spare [list $master] $x $y] 0]
      if {$name eq ""} { set name [lindex [nearest_spare [concat [masters_of delay] [masters_of buf]] $x $y] 0] }
      if {$name eq ""} { error "no free delay cell or buffer for hold at $pin" }
      dict set ::taken $name 1
      incr ::hold_cells
      set inst [$::block findInst $name]
      set net [[$iterm getNet] getName]
      set new_net eco_hold_$::hold_cells
      move_iterm [$inst findITerm A] $net
      move_iterm [lindex [lmap each [signal_iterms $inst] { if {![$each isOutputSignal]} continue; set each }] 0] $new_net
      move_iterm $iterm $new_net
      dict set ::hold_spares $name $mode
      note [format "%s hold round %d: %s at %.3f ns, %s (%s) in front of it" $mode $round [get_full_name $pin] $slack $name \
        [lindex [dict get $::spares $name] 0]]
    }
    reroute $::touched
    read_corner_parasitics $::out
  }
  note "$mode: patched endpoints still short of hold after $::hold_rounds rounds"
}

set start_endpoints {}
set file [open $out/start_endpoints.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line mode corner side slack
  dict set start_endpoints $mode $corner $side [if {$slack eq ""} { string cat - } else { format %.3f $slack }]
}
close $file
set timing {}
set hold_spares {}
read_corner_parasitics $out
record_timing after func
repair_patched_hold func
if {[dict size $hold_spares]} { record_timing after func }
missed_endpoints func

set_mode shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
record_timing after shift
repair_patched_hold shift
if {[dict size [dict filter $hold_spares value shift]]} { record_timing after shift }
missed_endpoints shift

# CHANGE FIGURES
# No cell may be added, removed, moved, resized or turned, fill included.
set changes {added 0 removed 0 moved 0 resized 0}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    dict incr changes added
    continue
  }
  dict set present $name 1
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} { dict incr changes resized }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { dict incr changes moved }
}
dict set changes removed [expr {[dict size $start_cells] - [dict size $present]}]
if {[dict get $changes added] || [dict get $changes removed] || [dict get $changes moved] || [dict get $changes resized]} {
  error "the patch changed cells: $changes"
}

# OUTPUTS
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells $fill_cells $out/$top.v
set file [open $out/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $rerouted_nets]] \n]
close $file

if {[llength $splices]} {
  set file [open $out/scan_chains.txt w]
  foreach line $chain_header { puts $file $line }
  dict for {chain members} $chains {
    set order 0
    foreach member $members {
      puts $file [join [list $chain $order {*}$member]]
      incr order
    }
  }
  close $file
}

set gds_layouts [concat [list $platform_dir/gds/sg13g2_stdcell.gds] \
  [lmap master $sram_masters { string cat $sram_dir/gds/$master.gds }]]
exec strm2gds \
  --lefdef-map=$platform_dir/sg13g2.map \
  --lefdef-no-implicit-lef \
  --lefdef-lefs=[join [concat [list $tech_lef $cell_lef] $macro_lefs] ,] \
  --lefdef-lef-layouts=[join $gds_layouts ,] \
  --lefdef-dont-produce-regions \
  --lefdef-dont-produce-placement-blockages \
  $out/$top.def $out/$top.gds >@ stdout 2>@ stderr

check_placement -verbose
check_antennas -report_file $out/antenna.rpt
drt::check_drc -output_file $out/drc_final.rpt

# REPORT
note ""
note "CELLS"
dict for {key value} $changes { note [format "cells_%-8s %6d" $key $value] }
set used {}
set one_spares [lmap entry [dict values $one_cells] { if {[lindex $entry 2] ne "inverter"} continue; lindex $entry 0 }]
set used_spares [concat [dict values $mapped] [dict keys $hold_spares] $one_spares]
foreach name $used_spares {
  lassign [dict get $spares $name] master cluster
  dict lappend used [string range $master 7 end] "c$cluster"
}
set used_count [llength $used_spares]
note [format "spares used %d, free left %d" $used_count [expr {[dict size $spares] - $used_count}]]
dict for {cell clusters} $used { note [format "  %-20s %2d  %s" $cell [llength $clusters] [join $clusters]] }
note ""
note "MAPPING (um from the middle of the cells each joins, or from the place given)"
dict for {cell spare} $mapped {
  lassign [dict get $spares $spare] master cluster
  set how [expr {[dict exists $places $cell] ? "placed" : "joined"}]
  note [format "  %-16s %-26s c%-4s %7.1f %s" $cell $spare $cluster [expr {[dict get $mapped_distance $cell] / double($units)}] $how]
}
dict for {cluster entry} $one_cells {
  note [format "  %-16s %-26s c%-4s %s" "logic one" [lindex $entry 0] $cluster \
    [expr {[lindex $entry 2] eq "tiehi" ? "tie-high net [lindex $entry 1], shared" : "inverter on the tie-low net"}]]
}
if {[llength $splices]} {
  note ""
  note "SCAN"
  foreach {spare previous following} $splices { note "  $spare after $previous, before $following" }
  note "  updated chain list $out/scan_chains.txt"
}
note ""
note "NETS"
note [format "nets_rerouted %6d" [dict size $rerouted_nets]]
note [format "nets_released %6d" [dict size $released_nets]]
note ""
note "SLACK (ns, worst of the block and of the [llength $patched_endpoints] patched endpoints)"
note [format "%-6s %-6s %-5s %10s %10s %10s %10s" mode corner side block_start block_after ends_start ends_after]
foreach mode {func shift} {
  set file [open $out/start_$mode.rpt]
  set lines [split [read $file] \n]
  close $file
  foreach corner [dict keys $corner_libs] {
    set start_line [lsearch -inline -regexp $lines "^$corner\\s"]
    foreach side {max min} index {1 3} {
      lassign [dict get $timing after $mode $corner $side] block_after ends_after
      note [format "%-6s %-6s %-5s %10.3f %10.3f %10s %10s" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [lindex $start_line $index] $block_after [dict get $start_endpoints $mode $corner $side] \
        [if {$ends_after eq ""} { string cat - } else { format %.3f $ends_after }]]
    }
  }
}

if {[llength $missed]} {
  note ""
  note "MISSED"
  foreach line $missed { note "  $line" }
  error "[llength $missed] patched endpoint checks miss timing: [join $missed {; }]"
}
