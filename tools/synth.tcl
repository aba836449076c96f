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
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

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
# As sign-off counts them: synth_cells is every cell but the macros and the
# supply pads, and logic_cells leaves out the signal pads, buffers and ties,
# which layout adds and removes freely. A unit is the second level of the
# hierarchy (u_core.u_fft). Registers, macros and pads carry their instance
# path; a gate, whose name synthesis makes up, counts for the unit of the
# first register or macro whose input cone holds it, and for the top if
# none does.
set kinds {combinational register buffer tie pad supply macro}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set kind_of {}
set unit_of {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_tie* $master]} {
    set kind tie
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} $master]} {
    set kind supply
  } elseif {[string match sg13g2_IOPad* $master]} {
    set kind pad
  } elseif {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[dict exists $registers $name]} {
    set kind register
  } else {
    set kind combinational
  }
  dict set kind_of $name $kind
  set path [split $name .]
  if {$kind in {pad supply}} {
    dict set unit_of $name pads
  } elseif {[llength $path] > 2} {
    dict set unit_of $name [join [lrange $path 0 1] .]
  } elseif {[llength $path] == 2} {
    dict set unit_of $name [lindex $path 0]
  }
}

foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[dict get $kind_of $name] ni {register macro} || ![dict exists $unit_of $name]} continue
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] == 0} continue
  foreach source [get_fanin -to $inputs -only_cells] {
    set source_name [get_full_name $source]
    if {![dict exists $unit_of $source_name]} {
      dict set unit_of $source_name [dict get $unit_of $name]
    }
  }
}

set totals {}
set units {}
dict for {name kind} $kind_of {
  set unit (top)
  if {[dict exists $unit_of $name]} {
    set unit [dict get $unit_of $name]
  }
  dict incr totals $kind
  dict incr units "$unit $kind"
  dict set unit_names $unit 1
}
foreach kind $kinds {
  if {![dict exists $totals $kind]} {
    dict set totals $kind 0
  }
}
set logic [expr {[dict get $totals combinational] + [dict get $totals register]}]
set synth [expr {$logic + [dict get $totals buffer] + [dict get $totals tie] + [dict get $totals pad]}]

set counts [open $out/counts w]
puts $counts "synth_cells $synth"
puts $counts "logic_cells $logic"
foreach kind $kinds {
  puts $counts "${kind}_cells [dict get $totals $kind]"
}
close $counts

set table [open $out/units.tsv w]
puts $table [join [list unit all_cells logic_cells {*}$kinds] \t]
foreach unit [lsort [dict keys $unit_names]] {
  set row {}
  set count 0
  foreach kind $kinds {
    set number [expr {[dict exists $units "$unit $kind"] ? [dict get $units "$unit $kind"] : 0}]
    lappend row $number
    incr count $number
  }
  set logic [expr {[lindex $row 0] + [lindex $row 1]}]
  puts $table [join [list $unit $count $logic {*}$row] \t]
}
close $table
