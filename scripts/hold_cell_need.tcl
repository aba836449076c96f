source [file join [file dirname [info script]] .. flow setup.tcl]

# Each clock tree hold cell on its worst hold path, with and without it.
# The slack less the cell's delay stands for the path without the cell, to
# first order, since its input load and wire stay on the driver.
foreach name {HOLD_DB HOLD_SPEF CTS_DEF HOLD_TABLE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach path [list $::env(HOLD_DB) $::env(HOLD_SPEF) $::env(CTS_DEF)] {
  if {![file exists $path]} {
    error "$path is missing"
  }
}
set corner [lindex $timing_corners 0]
if {[llength $timing_corners] != 1} {
  error "one corner a session, not $timing_corners"
}
set stage_margin 0.05 ;# the clock tree stage's hold margin

# CLOCK TREE HOLD CELLS
set cts_cells {}
set def [open $::env(CTS_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} {
    lappend cts_cells $name
  }
}
close $def
if {[llength $cts_cells] == 0} {
  error "$::env(CTS_DEF) names no hold cell"
}

# TIMING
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
set_mode func
set scenes [sta::scenes]
if {[llength $scenes] != 2} {
  error "expected a scene a mode, found [llength $scenes]"
}

# CELL DELAY ON A PATH
proc cell_delay {path cell} {
  set in ""
  set out ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {$pin_name eq "$cell/A"} {
      set in [get_property $point arrival]
    } elseif {$pin_name eq "$cell/X"} {
      set out [get_property $point arrival]
    }
  }
  if {$in eq "" || $out eq ""} {
    error "the path through $cell lacks its pins"
  }
  return [expr {$out - $in}]
}

# HOLD CELLS ON A PATH
proc hold_cells_on {path} {
  set count 0
  set total 0.0
  set in ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold[0-9]+|eco_hold_[0-9]+)/(A|X)$} $pin_name -> cell pin_of]} {
      if {$pin_of eq "A"} {
        set in [get_property $point arrival]
      } elseif {$in ne ""} {
        incr count
        set total [expr {$total + [get_property $point arrival] - $in}]
        set in ""
      }
    }
  }
  return [list $count $total]
}

# EACH CELL IN EACH SCENE
set table [open $::env(HOLD_TABLE) w]
puts $table [format "%-10s %-10s %-9s %9s %9s %9s %5s %9s %9s %6s  %s" cell scene clock slack delay without cells no_cells setup memory endpoint]
set missing 0
set timed [dict create]
foreach scene $scenes {
  set scene_name [get_name $scene]
  set bands [dict create miss 0 margin 0 surplus 0]
  set memory_bands [dict create miss 0 margin 0 surplus 0]
  set bare_bands [dict create miss 0 margin 0 surplus 0]
  set worst_without 1e9
  set worst_setup 1e9
  set judged 0
  set unconstrained 0
  foreach cell $cts_cells {
    if {[get_cells -quiet $cell] eq ""} {
      incr missing
      continue
    }
    set output [get_pins $cell/X]
    set path [lindex [find_timing_paths -through $output -path_delay min -scenes $scene] 0]
    if {$path eq ""} {
      incr unconstrained
      continue
    }
    dict set timed $cell 1
    set slack [get_property $path slack]
    set delay [cell_delay $path $cell]
    set without [expr {$slack - $delay}]
    set end [get_property $path endpoint]
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set band [expr {$without < 0 ? "miss" : ($without < $stage_margin ? "margin" : "surplus")}]
    dict incr bands $band
    set memory [expr {![get_property $end is_port]
      && [[[$block findInst [get_full_name [get_cells -of_objects $end]]] getMaster] isBlock]}]
    if {$memory} {
      dict incr memory_bands $band
    }
    set worst_without [expr {min($worst_without, $without)}]
    incr judged
    lassign [hold_cells_on $path] path_cells path_delay
    if {$path_cells == 0} {
      error "the path through $cell shows no hold cell"
    }
    set bare [expr {$slack - $path_delay}]
    set setup_path [lindex [find_timing_paths -through $output -path_delay max -scenes $scene] 0]
    set setup [expr {$setup_path eq "" ? 1e9 : [get_property $setup_path slack]}]
    set worst_setup [expr {min($worst_setup, $setup)}]
    dict incr bare_bands [expr {$bare < 0 ? "miss" : ($bare < $stage_margin ? "margin" : "surplus")}]
    puts $table [format "%-10s %-10s %-9s %9.3f %9.3f %9.3f %5d %9.3f %9.3f %6d  %s" $cell $scene_name $clock_name \
      $slack $delay $without $path_cells $bare $setup $memory [get_full_name $end]]
  }
  if {$judged == 0} {
    error "no hold cell of the clock tree stage is in the database"
  }
  puts [format "hold cell need: %-10s %d cells, %d without a hold path in the mode, without each: under 0 ns %d, 0 to %.2f ns %d, over %.2f ns %d; at memory inputs %d, %d, %d; worst %.3f ns" \
    $scene_name $judged $unconstrained [dict get $bands miss] $stage_margin [dict get $bands margin] $stage_margin \
    [dict get $bands surplus] [dict get $memory_bands miss] [dict get $memory_bands margin] \
    [dict get $memory_bands surplus] $worst_without]
  puts [format "hold cell need: %-10s the same paths without any hold cell: under 0 ns %d, 0 to %.2f ns %d, over %.2f ns %d" \
    $scene_name [dict get $bare_bands miss] $stage_margin [dict get $bare_bands margin] $stage_margin \
    [dict get $bare_bands surplus]]
  puts [format "hold cell need: %-10s worst setup slack through the cells %.3f ns" $scene_name $worst_setup]
}
close $table
foreach cell $cts_cells {
  if {[get_cells -quiet $cell] ne "" && ![dict exists $timed $cell]} {
    error "no hold path through $cell in either mode"
  }
}
if {$missing > 0} {
  puts "hold cell need: [expr {$missing / [llength $scenes]}] cells of the clock tree stage are not in the database"
}
