source [file join [file dirname [info script]] .. flow setup.tcl]

set database $build_dir/cts/$design.odb
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
}
set max_insertion 3.5
set max_skew 0.6
if {[info exists ::env(MAX_INSERTION)]} {
  set max_insertion $::env(MAX_INSERTION)
}
if {[info exists ::env(MAX_SKEW)]} {
  set max_skew $::env(MAX_SKEW)
}

read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_wire_rc -signal -resistance 5.15e-4 -capacitance 1.40e-4
set_wire_rc -clock -resistance 5.15e-4 -capacitance 1.12e-4
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set corner [lindex $timing_corners 0]

# SINKS
# Every register and macro clock pin on core_clk counts. The echo divider
# and the echo_clk register are left out: they make the echo_div and
# echo_clk clocks, whose own registers are balanced in their stead. Clock
# gates are not registers here either.
proc on_core_clk {pin} {
  set clocks [get_property $pin clocks]
  expr {[llength $clocks] == 1 && [get_name $clocks] eq "core_clk"}
}

set generators {}
foreach pattern {u_core.u_clk_rst.echo_div* u_core.u_clk_rst.echo_clk_out*} {
  lappend generators {*}[get_full_name [get_cells -filter "ref_name =~ sg13g2_sdf*" $pattern]]
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $generators || [string match *lgcp* [get_property $cell ref_name]]} {
    continue
  }
  if {[on_core_clk $pin]} {
    lappend sinks $pin
  }
}
set register_count [llength $sinks]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -filter "is_clock" [$inst getName]/*] {
    if {[on_core_clk $pin]} {
      lappend macro_pins $pin
    }
  }
}
lappend sinks {*}$macro_pins

# INSERTION AND SKEW
# Arrivals are the late rising ones from the core_clk port. Insertion is
# counted from the pad cell's input, as the target is stated. The board's
# drive into the pad, the SDC's buf_4 into about 1.8 pF of pad and bond pad
# metal, takes 2.4 ns at the slow corner and is printed beside it.
# Skew is the spread of the arrivals; the spread from the earliest early
# arrival to the latest late one, derates included, is printed too.
set latest {}
set earliest {}
set latest_early {}
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late [get_full_name $pin]]
  }
  if {$earliest eq "" || $late < [lindex $earliest 0]} {
    set earliest [list $late [get_full_name $pin]]
  }
  if {$latest_early eq "" || $early < $latest_early} {
    set latest_early $early
  }
}
set pad_pin {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]]] {
  if {[get_property $pin direction] eq "input" && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set pad_pin $pin
  }
}
set pad_arrival [get_property $pad_pin arrival_max_rise]
set insertion [expr {[lindex $latest 0] - $pad_arrival}]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set derated_spread [expr {[lindex $latest 0] - $latest_early}]

puts [format "clock check %s: %d register and %d macro clock pins on core_clk" \
  $corner $register_count [llength $macro_pins]]
puts [format "clock check %s: insertion %.3f ns from the pad cell's input to %s, %.3f ns from the port" \
  $corner $insertion [lindex $latest 1] [lindex $latest 0]]
puts [format "clock check %s: earliest %.3f ns at %s" $corner [lindex $earliest 0] [lindex $earliest 1]]
puts [format "clock check %s: skew %.3f ns, %.3f ns early to late with derates" \
  $corner $skew $derated_spread]

# MEMORY CLOCKS
# Each memory's clock must come no later than that of the registers that
# take its read data, both by late arrivals.
set memory_faults {}
set tightest {}
foreach pin $macro_pins {
  set macro [get_cells -of_objects $pin]
  set outputs [get_pins -filter "direction == output" [get_full_name $macro]/*DOUT*]
  if {[llength $outputs] == 0} {
    continue
  }
  set capture {}
  foreach end [get_fanout -from $outputs -flat -endpoints_only] {
    set cell [get_cells -of_objects $end]
    if {[get_property $cell is_memory]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$capture eq "" || $arrival < $capture} {
        set capture $arrival
      }
    }
  }
  if {$capture eq ""} {
    continue
  }
  set margin [expr {$capture - [get_property $pin arrival_max_rise]}]
  if {$tightest eq "" || $margin < [lindex $tightest 0]} {
    set tightest [list $margin [get_full_name $pin]]
  }
  if {$margin < 0} {
    lappend memory_faults [format "%s clocked %.3f ns after its read registers" [get_full_name $pin] [expr {-$margin}]]
  }
}
if {$tightest ne ""} {
  puts [format "clock check %s: memory clocks lead their read registers by %.3f ns at least (%s)" \
    $corner {*}$tightest]
}

# VERDICT
set faults {}
if {$insertion > $max_insertion} {
  lappend faults [format "insertion %.3f ns over %.3f ns" $insertion $max_insertion]
}
if {$skew > $max_skew} {
  lappend faults [format "skew %.3f ns over %.3f ns" $skew $max_skew]
}
lappend faults {*}$memory_faults
if {[llength $sinks] == 0} {
  lappend faults "no clock pins found on core_clk"
}
foreach fault $faults {
  puts "FAIL clock check $corner: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
puts "PASS clock check $corner"
