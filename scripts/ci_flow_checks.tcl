set design epu_chip
set placed build/place/$design.def
if {[info exists ::env(PLACED_DESIGN)]} {
  set placed $::env(PLACED_DESIGN)
}
set sdc constraints/$design.func.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set out_dir build/place/checks
if {[info exists ::env(CHECKS_DIR)]} {
  set out_dir $::env(CHECKS_DIR)
}
file mkdir $out_dir

set failures {}
proc report {check faults} {
  if {[llength $faults] == 0} {
    puts "PASS $check"
    return
  }
  lappend ::failures $check
  puts "FAIL $check: [llength $faults] faults"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults] > 20} {
    puts "  and [expr {[llength $faults] - 20}] more"
  }
}

# VIEWS
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
}
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
foreach cell $sram_cells {
  read_lef $kit_dir/sg13g2_sram/lef/$cell.lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach cell $sram_cells {
  read_liberty $kit_dir/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}

if {[file extension $placed] eq ".odb"} {
  read_db $placed
} else {
  read_def $placed
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# NETLIST
# Cells without a Liberty view (pad fillers, corners, bond pads) carry no
# logic and are left out of the netlist for the equivalence check.
set empty_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $empty_masters && [llength [get_lib_cells -quiet $master]] == 0} {
    lappend empty_masters $master
  }
}
write_verilog -remove_cells $empty_masters $out_dir/$design.v
puts "netlist $out_dir/$design.v, without [join $empty_masters {, }]"

# CONSTRAINTS
# Every query of the SDC must find something, and every exception must
# match at least one path, or a renamed pin would drop its constraint
# without a word.
set unmatched {}
set exceptions {}
set sdc_text [split [read [set channel [open $sdc]]] \n]
close $channel
proc sdc_line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq [file normalize $::sdc]} {
      set line [dict get $frame line]
      return "line $line: [string trim [lindex $::sdc_text [expr {$line - 1}]]]"
    }
  }
  return "?"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::checks_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [::checks_@COMMAND@ -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "[sdc_line] ($pattern)"
        }
      }
    }
    return [::checks_@COMMAND@ {*}$args]
  }]
}
foreach command {set_max_delay set_false_path set_multicycle_path} {
  rename $command ::checks_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    lappend ::exceptions [list [sdc_line] $args]
    ::checks_@COMMAND@ {*}$args
  }]
}
# The file is sourced rather than read, so that each query knows its line.
if {[catch {source $sdc} message]} {
  lappend unmatched "[file tail $sdc] stops: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks set_max_delay set_false_path set_multicycle_path} {
  rename $command {}
  rename ::checks_$command $command
}
report "sdc objects" $unmatched

set idle {}
foreach exception $exceptions {
  lassign $exception place arguments
  set search {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set option [lindex $arguments $i]
    if {$option in {-from -to -through}} {
      lappend search $option [lindex $arguments [incr i]]
    }
  }
  if {[llength [find_timing_paths {*}$search -unconstrained -path_delay min_max -group_path_count 1]] == 0} {
    lappend idle $place
  }
}
report "sdc exceptions" $idle

# TIMING GRAPH
# No endpoint goes untimed, no register lacks a clock, no loop is cut by
# the timer's choice and every generated clock reaches its master. A port
# that is the source of a forwarded clock is no data endpoint.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set graph_faults {}
set section ""
foreach line [split $text \n] {
  set item [string trim $line]
  if {[string match "Warning:*" $line]} {
    set section [string range $line 9 end]
    if {![string match "*unconstrained endpoint*" $section]} {
      lappend graph_faults $section
    }
  } elseif {$item ne "" && $section ne ""} {
    if {![string match "*unconstrained endpoint*" $section] || $item ni $clock_sources} {
      lappend graph_faults "$item ($section)"
    }
  }
}
report "timing graph" $graph_faults

# MACRO PLACEMENT
# Macros lie inside the core, on whole sites and rows from its corner, and
# apart from each other and from every other fixed cell.
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macro_faults {}
set fixed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend macro_faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend macro_faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0
        || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend macro_faults [format "%s is off the site grid at (%.3f, %.3f)" $name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    lappend fixed $inst
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [string match PAD* [$master getType]]} {
    lappend fixed $inst
  }
}
for {set i 0} {$i < [llength $fixed]} {incr i} {
  set a [lindex $fixed $i]
  if {![[$a getMaster] isBlock]} continue
  set box_a [$a getBBox]
  for {set j 0} {$j < [llength $fixed]} {incr j} {
    if {$j == $i} continue
    set b [lindex $fixed $j]
    if {$j < $i && [[$b getMaster] isBlock]} continue
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
        && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      lappend macro_faults "[$a getName] overlaps [$b getName]"
    }
  }
}
report "macro placement" $macro_faults

if {[catch {check_placement -verbose -report_file_name $out_dir/placement.rpt} message]} {
  report "legal placement" [list $message]
} else {
  report "legal placement" {}
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance is on a supply net, and each supply
# net is one connected grid.
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
report "supply pins" $supply_faults

set grid_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  if {[catch {check_power_grid -net $name -error_file $out_dir/grid_$name.rpt} message]} {
    lappend grid_faults "$name: $message"
  }
}
report "supply grid" $grid_faults

# SUMMARY
if {[llength $failures]} {
  puts "check failed: [join $failures {, }]"
  exit 1
}
puts "check passed"
exit 0
