source flow/settings.tcl
set stage scan_insert
set out $build_dir/$stage
file mkdir $out

read_db $build_dir/pins/$top.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Scan flops go in before the grid is built and before any cell is placed, so the swap to
# the wider masters moves nothing.
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# SWAP FLOPS
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_swap $old_master]} {
    # flops and latches left plain; clock gates and macros are no scan cells
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match *gcp_* $old_master]
        && ![string match $scan_flop_pattern $old_master]} {
      dict incr kept $old_master
    }
    continue
  }
  set new_master [$db findMaster [dict get $scan_swap $old_master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  dict incr swapped $old_master
}

# REPORT
set report [open $out/scan_insert.rpt w]
set total 0
dict for {master count} $swapped {
  puts $report [format "swapped  %-20s -> %-20s %6d" $master [dict get $scan_swap $master] $count]
  incr total $count
}
puts $report [format "swapped  total %6d" $total]
dict for {master count} $kept {
  puts $report [format "kept     %-20s %6d" $master $count]
}
close $report
puts [read [open $out/scan_insert.rpt]]

if {$total == 0} {
  error "no flop was swapped for a scan flop"
}

write_db $out/$top.odb
write_def $out/$top.def
