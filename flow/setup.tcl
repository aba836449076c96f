# PATHS
set design epu_chip
set flow_dir [file dirname [file normalize [info script]]]
set build_dir build
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set thread_count 4
if {[info exists ::env(NUM_THREADS)]} {
  set thread_count $::env(NUM_THREADS)
}
set_thread_count $thread_count

proc source_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts "hook $name: $::env($name)"
    uplevel #0 [list source $::env($name)]
  }
}

# LIBRARIES
set sram_cells {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
}

set lef_files [list \
  $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_io/lef/sg13g2_io.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef]
foreach cell $sram_cells {
  lappend lef_files $kit_dir/sg13g2_sram/lef/$cell.lef
}

# CORNERS
# Each corner lists its standard cell, I/O and SRAM views. The SRAMs are
# characterised at -55 C for the fast corner, the cells at -40 C.
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set timing_corners {slow}
if {[info exists ::env(CORNERS)]} {
  set timing_corners $::env(CORNERS)
}

define_corners {*}$timing_corners
foreach corner $timing_corners {
  lassign [dict get $corners $corner] cell_view io_view sram_view
  read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
  read_liberty -corner $corner $kit_dir/sg13g2_io/lib/sg13g2_io_$io_view.lib
  foreach cell $sram_cells {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${cell}_$sram_view.lib
  }
}

# CELL CHOICE
# Pads are barred because the resizer would take an input pad for a buffer.
# The clock gates stay where the RTL put them. Each stage applies the list
# once its design is loaded.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# LAYERS
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

source_hook POST_SETUP_TCL
