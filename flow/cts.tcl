source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/cts
file mkdir $stage_dir
read_db $build_dir/place/$design.odb
set_dont_use $dont_use_cells
source_hook PRE_CTS_TCL

set block [ord::get_db_block]
set dbu [$block getDefUnits]

read_sdc -mode func constraints/$design.func.sdc

# ESTIMATES
# Wire capacitance is that of the kit's extraction rules on the first
# routed layout (0.140 fF/um on signal nets, 0.112 on clock nets), where
# the LEF's layers give 0.09 and setup came out 0.9 ns short on a 9 ns
# path. Resistance is the LEF's, 0.515 ohm/um on Metal2 to Metal5.
set_wire_rc -signal -resistance 5.15e-4 -capacitance 1.40e-4
set_wire_rc -clock -resistance 5.15e-4 -capacitance 1.12e-4

# PLAN
# The trunk runs from the core_clk pad up the west channel, east along the
# south band and up the spine to the root between macro rows 1 and 2. The
# root feeds three branches (free, pass gate, accumulator gate), and each
# branch has a spine driver at the middle of each half of both logic
# bands. A spine net carries the taps of its half band, and the tree
# builder makes the local trees below the taps.
proc find_macro {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc um {value} {
  expr {double($value) / $::dbu}
}

set halo [um [[[find_macro *u_bank1?u_mem] getHalo] xMax]]
set bank0 [[find_macro *u_bank0?u_mem] getBBox]
set bank1 [[find_macro *u_bank1?u_mem] getBBox]
set bank3 [[find_macro *u_bank3?u_mem] getBBox]
set acc0 [[find_macro *u_acc0?u_mem] getBBox]
set acc2 [[find_macro *u_acc2?u_mem] getBBox]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]

set spine_x [expr {([um [$bank1 xMax]] + [um [$bank3 xMin]]) / 2}]
set root_y [expr {([um [$acc0 yMax]] + [um [$bank1 yMin]]) / 2}]
set band_y(south) [expr {([um [$acc2 yMax]] + [um [$acc0 yMin]]) / 2}]
set band_y(north) [expr {([um [$bank1 yMax]] + [um [$bank0 yMin]]) / 2}]
set arm_x0(west) $core_x0
set arm_x1(west) $spine_x
set arm_x0(east) $spine_x
set arm_x1(east) $core_x1
puts [format "clock plan: spine x %.1f, root y %.1f, bands y %.1f and %.1f, halo %.1f" \
  $spine_x $root_y $band_y(south) $band_y(north) $halo]

# CELLS
set trunk_cell sg13g2_buf_16
set spine_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8
set head_cell sg13g2_buf_2
set macro_cell sg13g2_buf_4
set trunk_step 330.0
set slot_pitch 330.0

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set structure_cells {}
set structure_nets {}

proc place_cell {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set x [expr {round(($x - $::core_x0) / $::site_width) * $::site_width + $::core_x0}]
  set y [expr {round(($y - [um [$::core yMin]]) / $::row_height) * $::row_height + [um [$::core yMin]]}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::structure_cells $inst
  return $inst
}

# A net never takes the name of an instance: a SPEF reader that meets both
# under one name leaves the net without parasitics.
proc new_net {name} {
  set net [odb::dbNet_create $::block [regsub {^clk_} $name clknet_]]
  $net setSigType CLOCK
  lappend ::structure_nets $net
  return $net
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [um $x] [um $y]
}

proc move_load {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# CLOCK NETS AS PLACED
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set pad [$iterm getInst]
  }
}
set pad_net [[$pad findITerm p2c] getNet]
set pass_gate [$block findInst u_core.u_clk_rst.u_pass_gate.u_cell]
set acc_gate [$block findInst u_core.u_clk_rst.u_acc_gate.u_cell]
set branch_net(free) $pad_net
set branch_net(pass) [[$pass_gate findITerm GCLK] getNet]
set branch_net(acc) [[$acc_gate findITerm GCLK] getNet]

proc clock_iterm {pattern} {
  set cell [get_cells -filter "ref_name =~ sg13g2_sdf*" $pattern]
  $::block findITerm [get_full_name [get_pins -of_objects $cell -filter "is_clock"]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

set divider_clock [clock_iterm u_core.u_clk_rst.echo_div*]
# The echo_clk register is clocked by a mux of its own, through an
# inverter from core_clk (A0) in func mode and straight from core_clk (A1)
# in test mode. Both inputs take core_clk from one buffer at the root.
set echo_clock [clock_iterm u_core.u_clk_rst.echo_clk_out*]
set forward_mux [driver_of [$echo_clock getNet]]
set forward_clocks [list [$forward_mux findITerm A1] \
  [input_of [driver_of [[$forward_mux findITerm A0] getNet]]]]
set test_muxes {}
foreach name {u_adc_mux u_ring_mux u_echo_mux} {
  lappend test_muxes [[$block findInst u_core.u_clk_rst.$name.u_cell] findITerm A1]
}

# Loads of each branch, with the clock gates, the echo divider, the
# echo_clk register's mux and inverter and the test clock muxes taken off
# the free branch.
foreach branch {free pass acc} {
  set loads($branch) {}
  foreach iterm [$branch_net($branch) getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $pass_gate || $inst eq $acc_gate || $iterm in $test_muxes
        || $iterm eq $divider_clock || $iterm in $forward_clocks} {
      continue
    }
    lappend loads($branch) $iterm
  }
  puts "clock plan: branch $branch, [llength $loads($branch)] loads"
}

# TRUNK
# Buffers stand every trunk_step along the path, and the last one is the
# root.
lassign [location [$pad findITerm p2c]] pad_x pad_y
set trunk_x [expr {max($pad_x, $core_x0 + 10.0)}]
set corners_of_path [list [list $pad_x $pad_y] [list $trunk_x $band_y(south)] \
  [list $spine_x $band_y(south)] [list $spine_x $root_y]]
set path_length 0.0
for {set i 1} {$i < [llength $corners_of_path]} {incr i} {
  lassign [lindex $corners_of_path [expr {$i - 1}]] x0 y0
  lassign [lindex $corners_of_path $i] x1 y1
  set path_length [expr {$path_length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set trunk_count [expr {int(ceil($path_length / $trunk_step))}]
set step [expr {$path_length / $trunk_count}]

proc point_on_path {path distance} {
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length + 1e-6 || $i == [llength $path] - 1} {
      set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
  }
}

set previous_net [new_net clk_pad]
foreach iterm [$pad_net getITerms] {
  if {![$iterm isOutputSignal]} {
    continue
  }
  move_load $iterm $previous_net
}
for {set i 0} {$i < $trunk_count} {incr i} {
  lassign [point_on_path $corners_of_path [expr {$step * ($i + 1)}]] x y
  set buffer [place_cell $trunk_cell clk_trunk_$i $x $y]
  [input_of $buffer] connect $previous_net
  set previous_net [new_net clk_trunk_$i]
  [output_of $buffer] connect $previous_net
}
set root_net $previous_net
puts "clock plan: trunk of $trunk_count buffers over [format %.0f $path_length] um"

# ROOT
# The clock gates stand at the root. The free branch gets a small buffer
# ahead of its driver, to match the delay of the gates.
foreach gate [list $pass_gate $acc_gate] {
  $gate setLocation [expr {round(($spine_x - 5.0) * $dbu)}] [expr {round($root_y * $dbu)}]
  $gate setPlacementStatus PLACED
  move_load [$gate findITerm CLK] $root_net
}
set head [place_cell $head_cell clk_head_free [expr {$spine_x + 5.0}] $root_y]
[input_of $head] connect $root_net
set head_net [new_net clk_head_free]
[output_of $head] connect $head_net

set branch_input(free) $head_net
set branch_input(pass) [new_net clk_gate_pass]
set branch_input(acc) [new_net clk_gate_acc]
move_load [$pass_gate findITerm GCLK] $branch_input(pass)
move_load [$acc_gate findITerm GCLK] $branch_input(acc)

# The echo divider is clocked from the root by a buffer of its own, since
# its register, mux and tree stand between core_clk and the echo_div
# registers. Balancing later delays it to meet the taps. The echo_clk
# register's mux and inverter are fed the same way.
set divider_buffer [place_cell $trunk_cell clk_divider [expr {$spine_x + 10.0}] $root_y]
[input_of $divider_buffer] connect $root_net
set divider_net [new_net clk_divider]
[output_of $divider_buffer] connect $divider_net
move_load $divider_clock $divider_net

set forward_buffer [place_cell $trunk_cell clk_forward [expr {$spine_x + 10.0}] $root_y]
[input_of $forward_buffer] connect $root_net
set forward_net [new_net clk_forward]
[output_of $forward_buffer] connect $forward_net
foreach iterm $forward_clocks {
  move_load $iterm $forward_net
}

# The divider's output is a clock to the echo mux and data to the rest
# (div_phase, the echo_clk register, its own input and the scan chain).
# The data loads get a buffer of their own, which leaves the repairs free
# to mend their hold.
set divider_output [output_of [$divider_clock getInst]]
set data_loads {}
foreach iterm [[$divider_output getNet] getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "u_core.u_clk_rst.u_echo_mux.u_cell"} {
    lappend data_loads $iterm
  }
}
lassign [[$divider_clock getInst] getLocation] x y
set data_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] echo_div_fanout]
$data_buffer setLocation $x $y
$data_buffer setPlacementStatus PLACED
[input_of $data_buffer] connect [$divider_output getNet]
set data_net [odb::dbNet_create $block echo_div_data]
[output_of $data_buffer] connect $data_net
foreach iterm $data_loads {
  move_load $iterm $data_net
}

foreach branch {free pass acc} {
  set driver [place_cell $spine_cell clk_branch_$branch $spine_x $root_y]
  [input_of $driver] connect $branch_input($branch)
  set branch_output($branch) [new_net clk_branch_$branch]
  [output_of $driver] connect $branch_output($branch)
}

# SLOTS
# Each half band has slots at an even pitch along its spine; a load takes
# the nearest slot of its branch, and only slots with loads get a tap.
set slots [dict create]
foreach band {south north} {
  foreach half {west east} {
    set length [expr {$arm_x1($half) - $arm_x0($half)}]
    set count [expr {max(1, round($length / $slot_pitch))}]
    for {set i 0} {$i < $count} {incr i} {
      dict set slots [list $band $half $i] [list [expr {$arm_x0($half) + ($i + 0.5) * $length / $count}] $band_y($band)]
    }
  }
}

proc nearest_slot {slots x y} {
  set best {}
  set best_distance 0
  dict for {slot point} $slots {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $slot
      set best_distance $distance
    }
  }
  return $best
}

# Macro clock pins are kept apart: each macro gets a buffer of its own
# beside its pins, fed from the spine, so that it is clocked ahead of the
# registers that take its read data.
foreach branch {free pass acc} {
  set macro_pins($branch) [dict create]
  set slot_loads($branch) [dict create]
  foreach iterm $loads($branch) {
    lassign [location $iterm] x y
    set slot [nearest_slot $slots $x $y]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend macro_pins($branch) [$iterm getInst] $iterm
    } else {
      dict lappend slot_loads($branch) $slot $iterm
    }
  }
}

# A slot with only a few loads gives them to the nearest larger slot of its
# branch, since a tap with a shallow tree would need a long delay chain to
# meet the others.
set min_tap_loads 24
foreach branch {free pass acc} {
  set large [dict filter $slot_loads($branch) script {key iterms} {
    expr {[llength $iterms] >= $min_tap_loads}
  }]
  if {[dict size $large] == 0} {
    continue
  }
  set targets [dict map {key iterms} $large {dict get $slots $key}]
  dict for {key iterms} $slot_loads($branch) {
    if {[dict exists $large $key]} {
      continue
    }
    foreach iterm $iterms {
      lassign [location $iterm] x y
      dict lappend large [nearest_slot $targets $x $y] $iterm
    }
  }
  set slot_loads($branch) $large
}

# SPINES AND TAPS
set tap_nets {}
set spine_loads [dict create]
foreach branch {free pass acc} {
  dict for {key iterms} $slot_loads($branch) {
    lassign $key band half index
    lassign [dict get $slots $key] x y
    set name clk_tap_${branch}_${band}_${half}_$index
    set tap [place_cell $tap_cell $name $x $y]
    set tap_net [new_net $name]
    [output_of $tap] connect $tap_net
    foreach iterm $iterms {
      move_load $iterm $tap_net
    }
    lappend tap_nets $tap_net
    dict lappend spine_loads [list $branch $band $half] [input_of $tap]
  }
  dict for {macro iterms} $macro_pins($branch) {
    lassign [location [lindex $iterms 0]] x y
    set box [$macro getBBox]
    if {$y > ([um [$box yMin]] + [um [$box yMax]]) / 2} {
      set y [expr {[um [$box yMax]] + $halo + $row_height}]
    } else {
      set y [expr {[um [$box yMin]] - $halo - 2 * $row_height}]
    }
    set slot [nearest_slot $slots $x $y]
    set name clk_macro_[string map {. _} [string map {.u_mem {}} [$macro getName]]]
    set buffer [place_cell $macro_cell $name $x $y]
    set macro_net [new_net $name]
    [output_of $buffer] connect $macro_net
    foreach iterm $iterms {
      move_load $iterm $macro_net
    }
    dict lappend spine_loads [list $branch [lindex $slot 0] [lindex $slot 1]] [input_of $buffer]
  }
}

# In test mode the clock muxes take core_clk from the spine nearest them,
# so that the adc, ring and echo branches start as early as the taps.
foreach iterm $test_muxes {
  lassign [location $iterm] x y
  set slot [nearest_slot $slots $x $y]
  dict lappend spine_loads [list free [lindex $slot 0] [lindex $slot 1]] $iterm
}

dict for {key iterms} $spine_loads {
  lassign $key branch band half
  if {[llength $iterms] > 8} {
    error "spine $key has [llength $iterms] loads, over the fanout limit of 8"
  }
  set x [expr {($arm_x0($half) + $arm_x1($half)) / 2}]
  set name clk_spine_${branch}_${band}_$half
  set driver [place_cell $spine_cell $name $x $band_y($band)]
  [input_of $driver] connect $branch_output($branch)
  set spine_net [new_net $name]
  [output_of $driver] connect $spine_net
  foreach iterm $iterms {
    move_load $iterm $spine_net
  }
  puts "clock plan: spine $name, [llength $iterms] loads"
}
foreach branch {free pass acc} {
  set count [llength [$branch_output($branch) getITerms]]
  puts "clock plan: branch $branch drives [expr {$count - 1}] spines"
}

# The placed nets of the three branches are empty now.
foreach branch {free pass acc} {
  if {[llength [$branch_net($branch) getITerms]] == 0} {
    odb::dbNet_destroy $branch_net($branch)
  }
}

# LEGALIZE THE STRUCTURE
detailed_placement
foreach inst [concat $structure_cells [list $pass_gate $acc_gate]] {
  $inst setPlacementStatus FIRM
}
puts "clock plan: [llength $structure_cells] buffers, [llength $tap_nets] taps"

# LOCAL TREES
# The tree builder works below the taps and the test clock muxes only.
set local_nets $tap_nets
foreach name {u_adc_mux u_ring_mux u_echo_mux} {
  lappend local_nets [[[$block findInst u_core.u_clk_rst.$name.u_cell] findITerm X] getNet]
}
# The tree builder keeps the fanout limit of 8 at the taps as well only
# when the design carries it; the Liberty default binds the leaves alone.
set_max_fanout 8 [current_design]
clock_tree_synthesis -clk_nets [lmap net $local_nets {$net getName}] \
  -sink_clustering_size 8 -max_skew 0.15 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set ::clock_tree_built 1
read_sdc -mode func constraints/$design.func.sdc
estimate_parasitics -placement

# BALANCE
# The local trees differ in depth with their load counts, so every tap
# whose registers are clocked early gets buffers ahead of it until all taps
# meet the latest one at the slow corner. The macros are held macro_lead
# ahead of the registers, because their read data must reach a register in
# the same cycle. Arrivals are late ones at the slow corner, the first
# scene.
set delay_cell sg13g2_buf_2
set delay_step 0.11
set macro_lead 0.30
set balance_rounds 12

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set lib_cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
    if {![[$inst getMaster] isBlock] && [get_property $lib_cell is_buffer]} {
      lappend sinks {*}[tree_sinks [[output_of $inst] getNet]]
    } elseif {![get_property $lib_cell is_inverter]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc latest_arrival {net} {
  set latest 0.0
  foreach iterm [tree_sinks $net] {
    set latest [expr {max($latest, [arrival $iterm])}]
  }
  return $latest
}

set balanced [dict create]
foreach inst $structure_cells {
  if {[string match clk_tap_* [$inst getName]]} {
    dict set balanced $inst 0.0
  } elseif {[string match clk_macro_* [$inst getName]]} {
    dict set balanced $inst $macro_lead
  }
}

proc balance_latencies {balanced} {
  set latency [dict create]
  dict for {inst lead} $balanced {
    dict set latency $inst [latest_arrival [[output_of $inst] getNet]]
  }
  return $latency
}

set latency [balance_latencies $balanced]
set target 0.0
dict for {inst lead} $balanced {
  set target [expr {max($target, [dict get $latency $inst] + $lead)}]
}

proc add_delay {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  set name clk_delay_$::delay_count
  set buffer [place_cell $::delay_cell $name [um $x] [um $y]]
  [input_of $buffer] connect [$iterm getNet]
  set net [new_net $name]
  [output_of $buffer] connect $net
  move_load $iterm $net
  incr ::delay_count
}

set delay_count 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set added 0
  dict for {inst lead} $balanced {
    set deficit [expr {$target - $lead - [dict get $latency $inst]}]
    if {$deficit < 0.6 * $delay_step} {
      continue
    }
    add_delay [input_of $inst]
    incr added
  }
  puts [format "clock balance: round %d, target %.3f ns, %d delay buffers added" $round $target $added]
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  set latency [balance_latencies $balanced]
}

# ECHO CLOCK
# The echo_div registers are first brought to the taps' latency by delay
# ahead of the divider. echo_clk leaves its register on the falling core
# edge and echo_data its registers on echo_div, half a period later by the
# waveform, so delay ahead of the echo_clk register then gives the pads the
# 5 ns lead of the waveform. In shift mode the same delay puts the
# register's rising edge about as late as the echo_div registers.
set half_period [expr {[get_property [get_clocks core_clk] period] / 2}]
set echo_register [get_cells -filter "ref_name =~ sg13g2_sdf*" u_core.u_clk_rst.echo_clk_out*]
set echo_clock_pin [get_pins -of_objects $echo_register -filter "is_clock"]
set echo_data_pins {}
foreach pin [get_fanin -flat -startpoints_only -to [get_ports {echo_data[*] echo_valid}]] {
  if {[get_property $pin is_register_clock]} {
    lappend echo_data_pins $pin
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

for {set round 0} {$round < $balance_rounds} {incr round} {
  set lead [expr {$target - [mean_arrival $echo_data_pins]}]
  puts [format "clock balance: echo_div registers %.3f ns ahead of the taps" $lead]
  if {$lead < 0.6 * $delay_step} {
    break
  }
  add_delay [input_of $divider_buffer]
  estimate_parasitics -placement
}

# The divider is itself a register on the path from rst_n in shift mode,
# where sign-off holds such registers within 2% of the 50 ns period of the
# mean clock arrival. It is kept within divider_window of the taps, and
# its echo_div registers then come that much later than the taps.
set divider_window 0.8
set divider_pin [get_pins [[$divider_clock getInst] getName]/[[$divider_clock getMTerm] getName]]
for {set round 0} {$round < $balance_rounds} {incr round} {
  set lead [expr {$target - [get_property $divider_pin arrival_max_rise]}]
  puts [format "clock balance: echo divider %.3f ns ahead of the taps" $lead]
  if {$lead < $divider_window} {
    break
  }
  add_delay [input_of $divider_buffer]
  estimate_parasitics -placement
}

for {set round 0} {$round < $balance_rounds} {incr round} {
  set lead [expr {[get_property $echo_clock_pin arrival_max_rise] - $half_period - [mean_arrival $echo_data_pins]}]
  puts [format "clock balance: echo_clk register %.3f ns against echo_data" $lead]
  if {$lead > -0.6 * $delay_step} {
    break
  }
  add_delay [input_of $forward_buffer]
  estimate_parasitics -placement
}
detailed_placement

# Repairs leave the structure as it stands. The local trees below the taps
# stay free for them.
foreach inst $structure_cells {
  $inst setPlacementStatus FIRM
}
set fixed_nets [lmap net $structure_nets {
  if {$net in $tap_nets} continue
  $net getName
}]
set_dont_touch [get_nets $fixed_nets]

# The trunk, branch, spine and memory nets route at twice the width and
# spacing, for less resistance and coupling on their long runs.
create_ndr -name clock_structure -width *2 -spacing *2
foreach name $fixed_nets {
  assign_ndr -ndr clock_structure -net $name
}
set_dont_touch [get_cells [lmap inst $structure_cells {
  if {[string match clk_tap_* [$inst getName]]} continue
  $inst getName
}]]

# SHIFT MODE
# Each mode is timed at every loaded corner. The libraries were read per
# corner by the setup, and each shift scene names the files of its corner.
read_sdc -mode shift constraints/$design.shift.sdc
foreach corner $timing_corners {
  lassign [dict get $corners $corner] cell_view io_view sram_view
  set files [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_$io_view.lib]
  foreach cell $sram_cells {
    lappend files $kit_dir/sg13g2_sram/lib/${cell}_$sram_view.lib
  }
  define_scene shift_$corner -mode shift -liberty $files
}
estimate_parasitics -placement

proc report_scenes {file} {
  set report [open $file w]
  puts $report [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [sta::scenes] {
    set values {}
    foreach min_max {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $min_max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e9}]
    }
    puts $report [format "%-12s %10.3f %10.3f %10.3f %10.3f" [get_name $scene] {*}$values]
  }
  close $report
  puts [exec cat $file]
}

report_scenes $stage_dir/timing_tree.rpt
report_checks -path_delay min_max -group_path_count 10 -format end >> $stage_dir/timing_tree.rpt

# REPAIR
# Slew and load come first, with a margin for routed wires: a memory's
# read data pin drove 68 fF of routed wire against a limit of 64. test_mode
# is held by case analysis in both modes, so the timer gives its 4 mm net
# no slew, which sign-off judges all the same; the case is lifted for the
# repair, and the constraints are read again after it. Timing repair
# rebuffers that net with small inverters as it sees fit (2.79 ns at
# sign-off against 2.51), so design repair runs once more after it.
proc repair_design_uncased {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
  }
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$::design.$mode.sdc
  }
  estimate_parasitics -placement
}

repair_design_uncased

# Setup is repaired at the slow corner and hold at the fast one, in both
# modes. The memories' inputs keep more hold in hand, given for the repair
# alone as hold uncertainty at their clock pins (the SDC's 0.05 ns plus
# the extra), because sign-off reads their hold 0.05 ns tighter than this
# session. The echo_div registers get no extra here: a session with two
# corners times a divided clock otherwise than one corner at a time, so
# the ECO stage, one corner a session, repairs their hold.
set setup_margin 0.1
set hold_margin 0.05
set macro_hold_extra 0.05
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins {*}[get_pins -filter "is_clock" [$inst getName]/*]
  }
}
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {0.05 + $macro_hold_extra}] $macro_clock_pins
}

set buffers_before [dict create]
foreach inst [$block getInsts] {
  dict set buffers_before [$inst getName] 1
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold $macro_clock_pins
}
repair_design_uncased
set_mode func

# Setup repair can string long chains of its buffers along a side path.
# The longest chain through the cells it added is reported.
set new_cells 0
set longest_chain 0
foreach inst [$block getInsts] {
  if {[dict exists $buffers_before [$inst getName]]} {
    continue
  }
  incr new_cells
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set length 1
  set driver $inst
  while {1} {
    set net [[input_of $driver] getNet]
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![string match rebuffer* [$source getName]]} {
      break
    }
    incr length
    set driver $source
  }
  set longest_chain [expr {max($longest_chain, $length)}]
}
puts "repair: $new_cells cells added, longest chain of rebuffer cells $longest_chain"

detailed_placement
check_placement -verbose

source_hook POST_CTS_TCL

# REPORTS
estimate_parasitics -placement
report_scenes $stage_dir/timing.rpt
report_design_area
set report [open $stage_dir/clock.rpt w]
foreach pin [concat [get_pins u_pad_core_clk/p2c] [get_pins clk_trunk_*/X] [get_pins clk_branch_*/X] \
    [get_pins clk_spine_*/X] [get_pins clk_tap_*/X] [get_pins clk_macro_*/X]] {
  puts $report [format "%-40s %7.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $report
report_clock_latency -clock core_clk >> $stage_dir/clock.rpt
foreach mode {func shift} {
  set scenes [lmap scene [sta::scenes] {
    if {[sta::scene_mode_name $scene] ne $mode} continue
    get_name $scene
  }]
  set file $stage_dir/paths_$mode.rpt
  report_checks -scenes $scenes -path_delay min_max -group_path_count 5 -format end > $file
  report_checks -scenes $scenes -path_delay max -fields {slew capacitance fanout} -digits 3 >> $file
  report_checks -scenes $scenes -path_delay min -fields {slew capacitance fanout} -digits 3 >> $file
  report_checks -scenes $scenes -path_delay min -to [get_pins -of_objects [get_cells -filter "is_memory" *] \
    -filter "direction == input"] -format end -group_path_count 5 >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
