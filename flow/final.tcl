source flow/settings.tcl
set stage final
set out $build_dir/$stage
file mkdir $out

# The ECO stage's database where it has run, else the routed one.
set source_db $build_dir/eco/$top.odb
if {![file exists $source_db]} {
  set source_db $build_dir/route/$top.odb
}

read_corner_libraries
read_db $source_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# DATABASE, DEF AND NETLIST
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells $fill_cells $out/$top.v

# GDS
# KLayout streams the DEF with the kit's layer map, which puts pin shapes on datatype 2 and
# their labels on datatype 25, and takes every cell and SRAM from its own GDS. The LEF files
# are named in full, because otherwise the reader only looks beside the DEF.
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

# CHECKS
check_placement -verbose
check_antennas -report_file $out/antenna.rpt
drt::check_drc -output_file $out/drc.rpt

# TIMING
read_corner_parasitics $out
report_corners $out/timing.rpt "constraints $func_sdc, extracted parasitics, from $source_db"
report_clock_tree $out/clocks.rpt
report_design_area > $out/area.rpt
# A missed clock target stays in clocks.rpt and fails the clock report among
# the project's own checks, so the rest of the flow still reaches sign-off.
