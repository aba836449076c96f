source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/route
file mkdir $stage_dir
read_db $build_dir/cts/$design.odb
set_dont_use $dont_use_cells
source_hook PRE_ROUTE_TCL

set block [ord::get_db_block]

# MODES AND CORNERS
set ::clock_tree_built 1
read_sdc -mode func constraints/$design.func.sdc
read_sdc -mode shift constraints/$design.shift.sdc
foreach corner $timing_corners {
  lassign [dict get $corners $corner] cell_view io_view sram_view
  set files [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_$io_view.lib]
  foreach cell $sram_cells {
    lappend files $kit_dir/sg13g2_sram/lib/${cell}_$sram_view.lib
  }
  define_scene shift_$corner -mode shift -liberty $files
}

# ESTIMATES
# The wire values of the clock tree stage, from the kit's extraction.
set_wire_rc -signal -resistance 5.15e-4 -capacitance 1.40e-4
set_wire_rc -clock -resistance 5.15e-4 -capacitance 1.12e-4

proc scene_figures {} {
  set lines {}
  foreach scene [sta::scenes] {
    set values {}
    foreach min_max {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $min_max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e9}]
    }
    lappend lines [format "%-12s %10.3f %10.3f %10.3f %10.3f" [get_name $scene] {*}$values]
  }
  return $lines
}

set summary [open $stage_dir/summary.rpt w]
proc note {line} {
  puts $::summary $line
  puts "route: $line"
  flush $::summary
}

# LAYERS
# Metal1 carries the rails and the cells' pins only. The capacity cuts
# keep Metal2 and Metal3 clear for pin access, which the detailed router
# needs most beside the rows of cells.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# GLOBAL ROUTE
# The route is taken with any overflow left, so that its congestion report
# can be read, and the stage stops there.
file delete $stage_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -verbose
set overflow 0
if {[file exists $stage_dir/congestion.rpt]} {
  set overflow [llength [regexp -all -inline -line {^violation type} [exec cat $stage_dir/congestion.rpt]]]
}
note "global route overflow: $overflow gcell edges"
if {$overflow > 0} {
  write_db $stage_dir/${design}_global.odb
  error "global route leaves $overflow congested gcell edges, see $stage_dir/congestion.rpt"
}

estimate_parasitics -global_routing
note "timing at global route (ns): scene, setup WNS, TNS, hold WNS, TNS"
foreach line [scene_figures] {
  note "  $line"
}

# ANTENNAS
set antenna_before [check_antennas -report_file $stage_dir/antenna_global.rpt]
repair_antennas sg13g2_antennanp -ratio_margin 20
set antenna_after [check_antennas -report_file $stage_dir/antenna_repaired.rpt]
note "antenna nets at global route: $antenna_before, after repair $antenna_after"

# FILLERS
# Fill cells only: the decap cells break rule M1.b.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
set route_threads 8
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}

proc route_in_detail {label} {
  file delete $::stage_dir/drc.rpt
  set_thread_count $::route_threads
  detailed_route -output_drc $::stage_dir/drc.rpt -verbose 1
  set_thread_count $::thread_count
  set drc_count 0
  if {[file exists $::stage_dir/drc.rpt]} {
    set drc_count [llength [regexp -all -inline -line {^violation type} [exec cat $::stage_dir/drc.rpt]]]
  }
  note "router violations$label: $drc_count"
  set antenna_final [check_antennas -report_file $::stage_dir/antenna.rpt]
  note "antenna nets after detailed route$label: $antenna_final"
}

route_in_detail " before the routed repair"

# Slack comes from an extraction of the routed wires by the open flow's
# rules for the kit where they are installed, else by the LEF's layers.
# It is one extraction for both corners, so an estimate; sign-off extracts
# its own.
set rules_args {}
if {[info exists ::env(FLOW_HOME)]} {
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  if {[file exists $rules]} {
    set rules_args [list -ext_model_file $rules]
  }
}

# REPAIR ON THE ROUTED WIRES
# A detailed route that detours around a memory can carry half again the
# wire of its global route (_07709_, 0.17 pF against 0.11, and 2.75 ns of
# slew at sign-off against 2.51), which no earlier repair sees. Slew and
# load are repaired once more on the extracted wires, with the fillers
# lifted, and the nets that changed are routed again.
extract_parasitics {*}$rules_args -for_timing
write_spef $stage_dir/${design}_first.spef
read_spef $stage_dir/${design}_first.spef
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
filler_placement $filler_cells
global_connect
check_placement -verbose
route_in_detail ""

source_hook POST_ROUTE_TCL

# RESULTS
# The database and DEF are written ahead of any extraction. The netlist
# leaves out the cells that have no Liberty view (fillers, pad fillers,
# corners and bond pads).
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
set empty_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $empty_masters && [llength [get_lib_cells -quiet $master]] == 0} {
    lappend empty_masters $master
  }
}
write_verilog -remove_cells $empty_masters $stage_dir/$design.v

# REPORTS
extract_parasitics {*}$rules_args -for_timing
write_spef $stage_dir/$design.spef
note "timing after detailed route, extracted (ns): scene, setup WNS, TNS, hold WNS, TNS"
foreach line [scene_figures] {
  note "  $line"
}
report_design_area
report_wire_length -summary -detailed_route > $stage_dir/wire_length.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_checks -path_delay min_max -group_path_count 5 -format end > $stage_dir/paths.rpt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 >> $stage_dir/paths.rpt
close $summary
