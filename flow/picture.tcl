source flow/settings.tcl
set stage [expr {[info exists ::env(ROI_PICTURE_STAGE)] ? $::env(ROI_PICTURE_STAGE) : "place"}]
set out $build_dir/$stage

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $out/$top.def

# Supply wires hide the cells at this size, so they are left out of the picture.
set width [expr {[info exists ::env(ROI_PICTURE_WIDTH)] ? $::env(ROI_PICTURE_WIDTH) : 2400}]
set picture [expr {[info exists ::env(ROI_PICTURE_FILE)] ? $::env(ROI_PICTURE_FILE) : "$out/$top.png"}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
