source [file join [file dirname [info script]] .. flow setup.tcl]

# Hold at one ECO step's input or output, timed as that step times it: the
# database and the SPEF that the step wrote, both modes at one corner, and
# the step's own hold margin and memory clock pin uncertainty, which are
# read from flow/eco.tcl.
set corner [lindex $timing_corners 0]
foreach name {HOLD_DB HOLD_SPEF HOLD_LABEL} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach path [list $::env(HOLD_DB) $::env(HOLD_SPEF)] {
  if {![file exists $path]} {
    error "$path is missing"
  }
}
set label $::env(HOLD_LABEL)

set eco_file [open [file join [file dirname [info script]] .. flow eco.tcl]]
set eco_text [read $eco_file]
close $eco_file
foreach name {hold_margin macro_hold_extra} {
  if {![regexp -line "^set $name (\[0-9.\]+)\$" $eco_text -> value]} {
    error "flow/eco.tcl sets no $name"
  }
  set $name $value
}
if {![regexp -line {set_clock_uncertainty -hold \[expr \{([0-9.]+) \+ \$macro_hold_extra\}\]} $eco_text -> base]} {
  error "flow/eco.tcl sets no memory clock pin uncertainty"
}
set macro_uncertainty [expr {$base + $macro_hold_extra}]

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc -mode func constraints/$design.func.sdc
read_sdc -mode shift constraints/$design.shift.sdc
lassign [dict get $corners $corner] cell_view io_view sram_view
set files [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_$io_view.lib]
foreach cell $sram_cells {
  lappend files $kit_dir/sg13g2_sram/lib/${cell}_$sram_view.lib
}
define_scene shift_$corner -mode shift -liberty $files
read_spef $::env(HOLD_SPEF)

set macro_clock_pins {}
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        lappend macro_clock_pins $pin
      } elseif {[get_property $pin direction] eq "input"} {
        lappend memory_pins $pin
      }
    }
  }
}
if {[llength $macro_clock_pins] == 0 || [llength $memory_pins] == 0} {
  error "no memory pins found"
}

set hold_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} [$inst getName]]} {
    incr hold_cells
  }
}

# Per scene (one a mode), with the memory clock pins' uncertainty as the
# step sets it: the worst hold slack, the ends under the step's margin, and
# the worst hold slack at the memory inputs.
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold $macro_uncertainty $macro_clock_pins
}
set_mode func
foreach scene [sta::scenes] {
  set paths [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1]
  set ends [dict create]
  foreach path $paths {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set memory_worst 1e9
  foreach pin $memory_pins {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin] 0]
    if {$path ne ""} {
      set memory_worst [expr {min($memory_worst, [get_property $path slack])}]
    }
  }
  if {$worst == 1e9 || $memory_worst == 1e9} {
    error "no hold path in scene [get_name $scene]"
  }
  puts [format "eco hold: %-6s %-10s worst %7.3f ns, ends under %.3f ns: %3d, memory inputs worst %7.3f ns, hold cells %d" \
    $label [get_name $scene] $worst $hold_margin [dict size $ends] $memory_worst $hold_cells]
}
