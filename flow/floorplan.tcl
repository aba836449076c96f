source [file join [file dirname [info script]] setup.tcl]

set netlist $build_dir/synth/$design.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set stage_dir $build_dir/floorplan
file mkdir $stage_dir

# NETLIST
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $design
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELL AREA
# Flops are counted at the area of their scan twins, which they become
# right after the floorplan.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE* {
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {^sg13g2_(dfrbpq?_\d+)$} [$master getName] -> flop]} {
        set twin [$db findMaster sg13g2_s$flop]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
      }
    }
  }
}

# CORE SIZE
# The core is square and sized for the target utilization, cells and
# macros over the core. Its width is whole sites and its height whole rows.
# A frozen outline is given by CORE_SIDE instead.
set target_utilization 0.53
set site_width 0.48
set row_height 3.78
set core_side [expr {sqrt(($cell_area + $scan_area + $macro_area) / $target_utilization)}]
if {[info exists ::env(CORE_SIDE)] && $::env(CORE_SIDE) ne ""} {
  set core_side $::env(CORE_SIDE)
}
set core_width [expr {ceil($core_side / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_side / $row_height - 1e-6) * $row_height}]

# DIE SIZE
# From the die edge inwards: room for the seal ring, the bond pads, the pad
# cells, then the pad connections and the two core rings. The core corner
# sits on a multiple of 3.36 um, where the Metal2 (0.48) and Metal3 (0.42)
# tracks meet the rows. The die side is whole microns, so the pad rows fill
# exactly with 1 um fillers.
set seal_room 70.0
set bond_pad_size 70.0
set pad_depth 180.0
set ring_room 70.0
set track_step 3.36
set core_offset [expr {$seal_room + $bond_pad_size + $pad_depth + $ring_room}]
set core_offset [expr {ceil($core_offset / $track_step - 1e-6) * $track_step}]
set die_side [expr {ceil(max($core_width, $core_height) + 2 * $core_offset)}]

set core_x1 [expr {$core_offset + $core_width}]
set core_y1 [expr {$core_offset + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_offset $core_offset $core_x1 $core_y1]

# TRACKS
# Metal1 to Metal5 are laid on the cells' pin grid (0.48 in x, 0.42 in y)
# from the die corner, which the core corner shares.
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $signal_layers -clock $clock_layers

# OUTLINE REPORT
set utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
set outline [open $stage_dir/outline.txt w]
foreach {key value} [list \
  die_side_um $die_side \
  core_width_um [format %.2f $core_width] \
  core_height_um [format %.2f $core_height] \
  core_origin_um [format %.2f $core_offset] \
  cell_area_um2 [format %.0f $cell_area] \
  scan_area_um2 [format %.0f $scan_area] \
  macro_area_um2 [format %.0f $macro_area] \
  utilization_pct [format %.1f [expr {100 * $utilization}]] \
  signal_layers $signal_layers \
  clock_layers $clock_layers] {
  puts $outline "$key $value"
  puts "outline: $key $value"
}
close $outline

# PADS, MACROS AND SCAN FLOPS
source $flow_dir/pads.tcl
source $flow_dir/macros.tcl
source $flow_dir/scan_swap.tcl

source_hook POST_FLOORPLAN_TCL

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
