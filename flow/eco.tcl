source [file join [file dirname [info script]] setup.tcl]

set corner [lindex $timing_corners 0]
set stage_dir $build_dir/eco
file mkdir $stage_dir
read_db $::env(ECO_INPUT)
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set log [open $stage_dir/changes_$corner.txt w]
proc note {line} {
  puts $::log $line
  puts "eco $::corner: $line"
  flush $::log
}

# MODES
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

source [file join [file dirname [info script]] extraction.tcl]
define_process_corner -ext_model_index 0 $corner

proc extract {name} {
  extract_scaled $::corner $::stage_dir/${name}.spef
}

proc figures {label} {
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    note [format "%-8s %-12s setup %8.3f  hold %8.3f ns" $label [get_name $scene] $setup $hold]
  }
  note [format "%-8s slew, capacitance and fanout violators off the pads: %d" $label [electrical_violators]]
  note [format "%-8s memory input pins over %.4f ns: %d" $label $::memory_slew_limit \
    [llength [memory_slew_pins $::memory_slew_limit]]]
}

# The output pads' pins and the ports carry the board's 10 pF, beyond the
# pads' Liberty limits, and sign-off holds them to the pads' tables instead.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]
        && [string first / $pin] >= 0 && ![regexp {^(u|g)_pad.*/pad$} $pin]} {
      incr count
    }
  }
  return $count
}

set memory_slew_limit 0.5952
proc memory_slew_pins {limit} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        lappend pins [list [get_full_name $pin] $slew]
      }
    }
  }
  return $pins
}

proc worst_setup {} {
  set worst 1.0
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene max] * 1e9)}]
  }
  return $worst
}

extract ${corner}_before
figures before

# TARGETS
# Setup repair aims 0.05 ns past the limit, because it times the wires of
# the cells it adds from estimates, and once they were routed one core_clk
# path came out 0.02 ns worse. The memories' inputs keep 0.05 ns more hold
# in hand than the others, because sign-off reads their hold that much
# tighter than this session.
set setup_margin 0.05
set hold_margin 0.02
set macro_hold_extra 0.05
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins {*}[get_pins -filter "is_clock" [$inst getName]/*]
  }
}

# CELLS BEFORE
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Timing repair takes only what still fails. Setup repair runs only for a miss of
# over 1 ps, since the lockup latches that borrow time read as -0.000.
# Unchanged cells are locked, so that the legaliser moves only new and
# resized cells.
remove_fillers
global_route -start_incremental

# Sign-off adds each via's resistance, which this extraction leaves out,
# and read the twiddle memory's first address pin 3% over its slew limit
# where this session saw it within. Design repair therefore keeps 10% of
# slew and capacitance in hand. The port nets carry the board's load,
# beyond the pads' Liberty limits, and are left alone.
set port_nets {}
foreach port [get_ports *] {
  lappend port_nets [get_nets [get_name $port]]
}
set_dont_touch $port_nets
repair_design -slew_margin 10 -cap_margin 10
unset_dont_touch $port_nets

# MEMORY INPUT SLEW
# The memories' Liberty gives their input slew limit of 0.5952 ns as a
# quoted string, which this timer does not apply, so design repair never
# sees it. Each driver whose memory pin comes within 10% of it is sized up.
set sizes {1 2 4 8 16}
for {set round 0} {$round < 3} {incr round} {
  set pins [memory_slew_pins [expr {0.9 * $memory_slew_limit}]]
  if {[llength $pins] == 0} {
    break
  }
  foreach entry $pins {
    lassign $entry pin_name slew
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set bigger ""
    if {[regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
      foreach candidate $sizes {
        if {$candidate > $size && [llength [get_lib_cells -quiet */$stem$candidate]] > 0} {
          set bigger $stem$candidate
          break
        }
      }
    }
    if {$bigger eq ""} {
      error "no larger cell than $master to drive $pin_name"
    }
    replace_cell $inst $bigger
    note [format "memory pin %s at %.4f ns: %s %s -> %s" $pin_name $slew [get_full_name $inst] $master $bigger]
  }
}
if {[worst_setup] < -0.001} {
  repair_timing -setup -setup_margin $setup_margin
}
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {0.05 + $macro_hold_extra}] $macro_clock_pins
}

# Hold repair once sized the buffer before a twiddle memory address pin
# down from buf_4 to buf_1 at the fast corner, which broke that pin's slew
# limit at the slow corner. The drivers of memory inputs keep their size.
set memory_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && ![get_property $pin is_clock]} {
        lappend memory_drivers {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
      }
    }
  }
}
set_dont_touch $memory_drivers
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $memory_drivers
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold $macro_clock_pins
}
set_mode func

# HOLD AT CLOCK NETS
# Hold repair buffers no net that is a clock in another mode, such as the
# echo_clk register's output, which also feeds a scan lockup latch. An end
# that still misses gets a delay cell in front of its pin alone.
set delay_cell sg13g2_dlygate4sd1_1
set delay_count 0
for {set round 0} {$round < 4} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 20 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin ni $ends} {
      lappend ends $pin
    }
  }
  if {[llength $ends] == 0} {
    break
  }
  if {[llength $ends] > 10} {
    error "[llength $ends] ends still miss hold after repair"
  }
  foreach pin $ends {
    incr delay_count
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
      -buffer_name eco_hold_$delay_count -net_name eco_hold_net_$delay_count
    note "delay cell $delay_count before $pin"
  }
}

# CHANGES
set added {}
set resized {}
set removed {}
set masters_after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set masters_after $name $master
  if {![dict exists $masters_before $name]} {
    lappend added "$name $master"
  } elseif {[dict get $masters_before $name] ne $master} {
    lappend resized "$name [dict get $masters_before $name] -> $master"
  }
}
dict for {name master} $masters_before {
  if {![dict exists $masters_after $name] && ![string match FILLER_* $name]} {
    lappend removed "$name $master"
  }
}
note "cells added [llength $added], resized [llength $resized], removed [llength $removed]"
foreach line [concat $added $resized $removed] {
  note "  $line"
}

# INCREMENTAL ROUTE
set changed [expr {[llength $added] + [llength $resized] + [llength $removed]}]
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {$changed > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  set route_threads 8
  if {[info exists ::env(ROUTE_THREADS)]} {
    set route_threads $::env(ROUTE_THREADS)
  }
  set_thread_count $route_threads
  file delete $stage_dir/drc_$corner.rpt
  detailed_route -output_drc $stage_dir/drc_$corner.rpt -verbose 1
  set_thread_count $thread_count
  set drc_count 0
  if {[file exists $stage_dir/drc_$corner.rpt]} {
    set drc_count [llength [regexp -all -inline -line {^violation type} [exec cat $stage_dir/drc_$corner.rpt]]]
  }
  note "router violations: $drc_count"
  set antenna_nets [check_antennas -report_file $stage_dir/antenna_$corner.rpt]
  note "antenna nets: $antenna_nets"
  if {$drc_count > 0 || $antenna_nets > 0} {
    error "the incremental route leaves $drc_count violations and $antenna_nets antenna nets"
  }
  extract ${corner}_after
  figures after
} else {
  global_route -end_incremental
  filler_placement $filler_cells
  global_connect
  note "no changes, so the routed wires stand as they were"
}

# RESULTS
write_db $::env(ECO_OUTPUT).odb
write_def $::env(ECO_OUTPUT).def
close $log
