
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# VIEWS
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
foreach cell {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
} {
  read_lef $kit_dir/sg13g2_sram/lef/$cell.lef
}
read_def $::env(DEF)

# PICTURE
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {double([$die dx]) / [[ord::get_db_block] getDefUnits] / $width}]

# The grid below TopMetal2 is hidden, and the placement density is drawn
# as a heat map, since single cells are far below a pixel.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Signal Nets/Clock Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -resolution $microns_per_pixel {*}$options $::env(PICTURE)
