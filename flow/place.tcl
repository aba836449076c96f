source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/place
file mkdir $stage_dir
read_db $build_dir/pdn/$design.odb
set_dont_use $dont_use_cells

set sdc constraints/$design.func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
read_sdc $sdc

# ESTIMATES
# The extracted values that the clock tree stage uses (0.140 fF/um on
# signal nets, 0.112 on clock nets), where the LEF's layers give 0.09 and
# the placed slack came out optimistic.
set_wire_rc -signal -resistance 5.15e-4 -capacitance 1.40e-4
set_wire_rc -clock -resistance 5.15e-4 -capacitance 1.12e-4

source_hook PRE_PLACE_TCL

# GLOBAL PLACEMENT
set place_density 0.62
if {[info exists ::env(PLACE_DENSITY)]} {
  set place_density $::env(PLACE_DENSITY)
}
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# The chains are stitched by location here, between global and detailed
# placement, once flow/scan_stitch.tcl exists.
if {[file exists $flow_dir/scan_stitch.tcl]} {
  source $flow_dir/scan_stitch.tcl
}

# DESIGN REPAIR
# scan_en is held at 0 in this mode, and a net under case analysis keeps
# all its loads. The case is lifted for the repair so that the net from the
# scan_en pad gets its buffer tree, which shift mode times.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

source_hook POST_PLACE_TCL

# REPORTS
# Setup at the slow corner with ideal clocks. The table lists the worst 20
# ends over all path groups, and the full path of the worst end of each
# group follows it.
estimate_parasitics -placement
report_design_area

set report [open $stage_dir/timing.rpt w]
puts $report "worst slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
puts $report "total negative slack [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
puts $report ""
puts $report [format "%8s  %-8s  %-58s  %s" slack clock startpoint endpoint]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19] {
  puts $report [format "%8.3f  %-8s  %-58s  %s" [expr {[$path slack] * 1e9}] \
    [get_name [$path endpoint_clock]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 >> $stage_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
report_worst_slack -max
report_tns

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
