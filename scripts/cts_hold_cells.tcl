source [file join [file dirname [info script]] .. flow setup.tcl]

# The clock tree stage's hold cells, sorted by the clock of the registers
# that they feed, and the hold of the divided clock's registers with and
# without theirs. Timed as the stage times hold, on placement estimates,
# but with the corners of CORNERS alone, in func mode.
set database $build_dir/cts/$design.odb
if {![file exists $database]} {
  error "$database is missing"
}
set divided_clock echo_div

read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
estimate_parasitics -placement

# HOLD CELLS BY CLOCK
set counts [dict create]
set divided_cells {}
set divided_ends {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set output [get_pins -filter "direction == output" [$inst getName]/*]
  set clocks {}
  foreach end [get_fanout -flat -endpoints_only -from $output] {
    if {[get_property $end is_port]} {
      lappend clocks port
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock"] {
      foreach clock [get_property $clock_pin clocks] {
        lappend clocks [get_name $clock]
        if {[get_name $clock] eq $divided_clock} {
          lappend divided_ends $end
        }
      }
    }
  }
  set clocks [lsort -unique $clocks]
  if {$divided_clock in $clocks} {
    lappend divided_cells [$inst getName]
  }
  dict incr counts [expr {$clocks eq "" ? "none" : [join $clocks +]}]
}
if {[dict size $counts] == 0} {
  error "no hold cell in $database"
}
set total 0
dict for {key count} $counts {
  incr total $count
}
puts "cts hold: $total hold cells, corners $timing_corners"
dict for {key count} $counts {
  puts [format "cts hold:   %-20s %4d" $key $count]
}

# DIVIDED CLOCK
proc worst_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

set divided_ends [lsort -unique $divided_ends]
if {[llength $divided_cells] == 0} {
  puts "cts hold: no hold cell feeds $divided_clock"
  exit
}
puts [format "cts hold: %s, %d cells before %d ends, worst hold %.3f ns with them" \
  $divided_clock [llength $divided_cells] [llength $divided_ends] [worst_hold $divided_ends]]
remove_buffers {*}$divided_cells
estimate_parasitics -placement
puts [format "cts hold: %s, worst hold %.3f ns without them" \
  $divided_clock [worst_hold $divided_ends]]
