proc fail {message} {
  puts "Error: timing report: $message"
  exit 1
}

# SESSION
foreach name {TIMING_MODE TIMING_CORNER TIMING_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(TIMING_MODE)
set corner_name $::env(TIMING_CORNER)
set report_dir $::env(TIMING_DIR)

set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set netlist $views_dir/epu_chip.v
set spef $views_dir/epu_chip_$corner_name.spef
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  set spef $::env(TIMING_SPEF)
}
set sdc $views_dir/epu_chip.$mode.sdc
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# LIBRARIES
# The corner is loaded alone, because a second corner in the session
# mixes the generated clocks' latencies between corners.
set ::env(CORNERS) [lindex [split $corner_name _] 0]
if {[catch {source [file join [file dirname [info script]] .. flow setup.tcl]} message]} {
  fail "corner $corner_name: $message"
}
if {[llength $timing_corners] != 1 || [lindex [dict get $corners $timing_corners] 0] ne $corner_name} {
  fail "corner $corner_name is not one of the flow's corners"
}

# DESIGN
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $design
read_sdc $sdc
read_spef $spef

# DERATES
# Sign-off times with 5% early and late on cells and nets. The written SDC
# normally carries them, and only those it lacks are set here.
set channel [open $sdc]
set sdc_text [string map [list "\\\n" " "] [read $channel]]
close $channel
set derates {}
foreach line [split $sdc_text \n] {
  if {![string match "set_timing_derate *" [string trim $line]] || [string first "\[" $line] >= 0} {
    continue
  }
  set types [lmap word $line {expr {$word in {-cell_delay -net_delay} ? [string range $word 1 end] : [continue]}}]
  if {[llength $types] == 0} {
    set types {cell_delay net_delay}
  }
  foreach edge {early late} {
    if {"-$edge" in $line} {
      foreach type $types {
        dict set derates $edge,$type [lindex $line end]
      }
    }
  }
}
set derate_source sdc
foreach edge {early late} factor {0.95 1.05} {
  foreach type {cell_delay net_delay} {
    if {![dict exists $derates $edge,$type]} {
      set_timing_derate -$edge -$type $factor
      dict set derates $edge,$type $factor
      set derate_source script
    }
  }
}

# ANNOTATION
# Drivers without a load (unused SRAM outputs, the bond pads of the supply
# pads) have no wire, so only loaded nets count. An input port always
# drives its pad and counts as loaded.
set unannotated_max 0
if {[info exists ::env(TIMING_UNANNOTATED_MAX)]} {
  set unannotated_max $::env(TIMING_UNANNOTATED_MAX)
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set loadless 0
set listed 0
set found {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count]} {
    lappend found $count
    continue
  }
  if {$name eq "" || [llength $found] == 0} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr loadless
  } else {
    lappend unannotated $name
  }
}
if {[llength $found] != 2 || $listed != [tcl::mathop::+ {*}$found]} {
  fail "cannot read the parasitic annotation report"
}
if {[llength $unannotated] > $unannotated_max} {
  fail "[llength $unannotated] loaded nets have no parasitics (at most $unannotated_max), such as [join [lrange $unannotated 0 4] {, }]"
}

# OBJECTS
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
if {[llength $macros] == 0} {
  fail "no SRAM macro found"
}
set macro_names [lmap macro $macros {get_full_name $macro}]
set macro_clocks [get_pins -of_objects $macros -filter "is_clock"]
set macro_inputs [lmap pin [get_pins -of_objects $macros -filter "direction == input"] {
  expr {[get_property $pin is_clock] ? [continue] : $pin}
}]

proc without_macros {pins} {
  lmap pin $pins {
    expr {[get_full_name [get_cells -of_objects $pin]] in $::macro_names ? [continue] : $pin}
  }
}
set register_clocks [without_macros [all_registers -clock_pins]]
set register_inputs [without_macros [all_registers -data_pins]]
set core_flop_clocks [without_macros [all_registers -clock core_clk -edge_triggered -clock_pins]]
set core_flop_inputs [without_macros [all_registers -clock core_clk -edge_triggered -data_pins]]

# GROUPS
# name, checks, selection
set groups [list \
  registers {max min} [list -from $core_flop_clocks -to $core_flop_inputs] \
  sram_read {max min} [list -from $macro_clocks -to $register_inputs] \
  sram_write {max min} [list -from $register_clocks -to $macro_inputs] \
  adc_in {max min} [list -from [get_ports {adc_data[*] chirp_trig}] -to $register_inputs] \
  ring_in {max min} [list -from [get_ports {ring_sel ring_in}]] \
  ring_out {max min} [list -to [get_ports ring_out]] \
  echo_out {max min} [list -to [get_ports {echo_data[*] echo_valid}]]]

# The forwarded clock is a data output only in shift mode. The crossings
# exist only in func mode, where they are bounded by set_max_delay alone.
if {$mode eq "shift"} {
  lappend groups echo_clk_out {max min} [list -to [get_ports echo_clk]]
} else {
  foreach {name from to} {adc_to_core adc_clk core_clk core_to_adc core_clk adc_clk \
                          ring_to_core ring_clk core_clk core_to_ring core_clk ring_clk} {
    lappend groups $name max [list -from [get_clocks $from] -to [get_clocks $to]]
  }
}

proc worst_path {check selection} {
  set worst {}
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack {*}$selection] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Each path is reported again by its own start and end points, because
# report_checks prints one path for every path group it finds.
proc report_path {check path format file} {
  report_checks -path_delay $check -group_path_count 1 -through [get_property $path startpoint] \
    -to [get_property $path endpoint] -format $format -fields {slew cap fanout} -digits 3 >> $file
}

file mkdir $report_dir
set paths_file $report_dir/paths.rpt
file delete -force $paths_file $report_dir/worst_setup.rpt $report_dir/worst_hold.rpt $report_dir/timing.txt
set rows {}
foreach {name checks selection} $groups {
  foreach check $checks {
    set worst [worst_path $check $selection]
    if {$worst eq ""} {
      fail "group $name matches no $check path"
    }
    lappend rows [format "%s\t%s\t%.3f\t%s\t%s" $name [expr {$check eq "max" ? "setup" : "hold"}] \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
    set channel [open $paths_file a]
    puts $channel "GROUP $name $check"
    close $channel
    report_path $check $worst full_clock_expanded $paths_file
  }
}

# WORST PATHS
foreach check {max min} label {setup hold} {
  report_path $check [worst_path $check {}] full $report_dir/worst_$label.rpt
}

# CORE CLOCK
# Sinks are the registers and macros on core_clk alone, without the clock
# gates and the two echo clock generators, whose own registers stand in
# for them. Insertion is the latest late rising arrival from the port.
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  if {[string match *lgcp* [get_property $cell ref_name]]
      || [string match u_core.u_clk_rst.echo_div* $cell_name]
      || [string match u_core.u_clk_rst.echo_clk_out* $cell_name]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name $clocks] eq "core_clk"} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  fail "no clock pin on core_clk"
}
set latest {}
set earliest {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}

# SUMMARY
# The summary is written last and renamed into place, so that a failed
# session leaves none behind.
set channel [open $report_dir/timing.txt.new w]
puts $channel "== session"
puts $channel "mode\t$mode"
puts $channel "corner\t$corner_name"
puts $channel "netlist\t$netlist"
puts $channel "spef\t$spef"
puts $channel "sdc\t$sdc"
puts $channel [format "derates\t%s\t%s %s %s %s" $derate_source \
  [dict get $derates early,cell_delay] [dict get $derates late,cell_delay] \
  [dict get $derates early,net_delay] [dict get $derates late,net_delay]]
puts $channel "unannotated\t[llength $unannotated]\t$loadless"
puts $channel "== slack"
foreach check {max min} label {setup hold} {
  puts $channel [format "%s\t%.3f\t%.3f" $label [worst_slack -$check] [total_negative_slack -$check]]
}
puts $channel "== groups"
puts $channel [join $rows \n]
puts $channel "== clock"
puts $channel "sinks\t[llength $sinks]"
puts $channel [format "insertion\t%.3f\t%s" {*}$latest]
puts $channel [format "earliest\t%.3f\t%s" {*}$earliest]
puts $channel [format "skew\t%.3f" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
close $channel
file rename -force $report_dir/timing.txt.new $report_dir/timing.txt
puts "timing report $mode $corner_name: [file normalize $report_dir]"
