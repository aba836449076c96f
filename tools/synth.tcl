# Run as: gatesyn tools/synth.tcl top T files F sdc S libs {L..} tech_lef T out DIR [threads N]
set options [dict merge {threads 4} $argv]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# LIBRARIES
# The standard cells come first, since the first library sets the units.
foreach lib [dict get $options libs] {
  read_liberty $lib
}
read_lef [dict get $options tech_lef]

# Input pads would otherwise be taken as buffers, and the bus holder and the
# clock gates are never inferred.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# DESIGN
set list [open [dict get $options files]]
set files [lsearch -all -inline -not -regexp [split [read $list] \n] {^\s*(#|$)}]
close $list
read_rtl -top [dict get $options top] {*}$files

# Registers keep their names and polarity so that equivalence and the
# register-level checks can pair them with the RTL.
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc [dict get $options sdc]

# Pads, macros, clock muxes and clock gates stay as the RTL places them, so
# the constraints and the floorplan find them under their names.
# Inferred registers are the cells whose names carry a tag such as $_DFF_P_.
set placed {}
foreach cell [get_cells -hierarchical *] {
  if {![string match {*$*} [get_full_name $cell]]} {
    lappend placed $cell
  }
}
set_dont_touch $placed
puts "kept [llength $placed] placed cells"

# BUILD
synthesize -stages $out/stages

# NETLIST AND REPORTS
write_netlist $out/[dict get $options top].v
report_results > $out/results.rpt
report_checks -path_count 30 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage > $out/cell_usage.rpt
report_check_types > $out/check_types.rpt

# CELL COUNTS
# Buffers and ties are counted apart, as layout adds and removes them freely.
# Units are the second level of the hierarchy (u_core.u_fft); pads and the
# glue at the top count under their first level.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set totals {}
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_tie* $master]} {
    set kind tie
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[string match sg13g2_IOPad* $master]} {
    set kind pad
  } elseif {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[dict exists $registers $name]} {
    set kind register
  } else {
    set kind combinational
  }
  set path [split $name .]
  if {[llength $path] > 2 && [string match u_* [lindex $path 1]]} {
    set unit [join [lrange $path 0 1] .]
  } elseif {[llength $path] > 1} {
    set unit [lindex $path 0]
  } else {
    set unit (top)
  }
  dict incr totals $kind
  dict incr units $unit
  dict incr units "$unit $kind"
}
set kinds {combinational register buffer tie pad macro}
foreach kind $kinds {
  if {![dict exists $totals $kind]} { dict set totals $kind 0 }
}
set all 0
foreach kind $kinds {
  incr all [dict get $totals $kind]
}

set counts [open $out/counts w]
puts $counts "synth_cells $all"
puts $counts "logic_cells [expr {$all - [dict get $totals buffer] - [dict get $totals tie]}]"
foreach kind $kinds {
  puts $counts "${kind}_cells [dict get $totals $kind]"
}
close $counts

set table [open $out/units.tsv w]
puts $table [join [list unit all_cells logic_cells {*}$kinds] \t]
foreach unit [lsort [lsearch -all -inline -not [dict keys $units] "* *"]] {
  set row {}
  foreach kind $kinds {
    lappend row [expr {[dict exists $units "$unit $kind"] ? [dict get $units "$unit $kind"] : 0}]
  }
  set count [dict get $units $unit]
  set logic [expr {$count - [lindex $row 2] - [lindex $row 3]}]
  puts $table [join [list $unit $count $logic {*}$row] \t]
}
close $table
