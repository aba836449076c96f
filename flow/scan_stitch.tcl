set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 4
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
if {[$block findInst scan_lockup_0] ne "NULL"} {
  error "scan stitch: the chains are stitched already"
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK BRANCHES
# A flop's branch is the first cell ahead of its clock pin that is neither
# a buffer nor an inverter (a pad, clock mux or clock gate), and its edge is
# the parity of the inverters on the way. The first net on the way with the
# branch's own polarity clocks the lockup latches. Behind a mux between a
# clock and its inverse (the echo_clk register's), the mux's test mode
# input clocks them instead, because the mux output carries the falling
# edge in func mode and the clock check would take such a latch for a
# sink 5 ns late.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inversions 0
  set nets_by_parity [list $net]
  set cells {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set root "port [$net getName]"
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
      set root "[$inst getName]/[[$driver getMTerm] getName]"
      if {$inversions == 0 && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        set test_net [[$inst findITerm A1] getNet]
        set inverter [net_driver [[$inst findITerm A0] getNet]]
        if {$inverter ne "NULL" && [string match sg13g2_inv_* [[[$inverter getInst] getMaster] getName]]
            && [[[$inverter getInst] findITerm A] getNet] eq $test_net} {
          set nets_by_parity [list $test_net]
        }
      }
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$kind eq "inv" && [incr inversions] == 1} {
      lappend nets_by_parity $net
    }
  }
  set parity [expr {$inversions % 2}]
  list $root $parity [lindex $nets_by_parity $parity] $cells
}

proc has_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master_name]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master_name]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "scan stitch: no scan flops"
}

set branch_sizes [dict create]
set clock_cells [dict create]
foreach flop $flops {
  lassign [clock_branch $flop] root inverted rising_net cells
  foreach cell $cells {
    dict set clock_cells $cell 1
  }
  set branch [expr {$inverted ? "$root fall" : $root}]
  set flop_branch($flop) $branch
  set flop_edge($flop) [expr {$inverted ? "fall" : "rise"}]
  set flop_clock($flop) $rising_net
  dict incr branch_sizes $branch
}
dict for {branch size} $branch_sizes {
  puts "scan stitch: branch $branch, $size flops"
}

# SYNCHRONISER PAIRS
# A synchroniser's first stage (stage1 of sync2 and reset_sync) is stitched
# straight into its second stage, as one unit placed where the second stage
# is, so that its output never reaches a lockup latch or a scan_out pad.
foreach flop $flops {
  if {![regexp {(^|\.)stage1(\$|$)} [$flop getName]]} {
    continue
  }
  set next {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [info exists flop_branch($sink)]} {
      lappend next $sink
    }
  }
  if {[llength $next] != 1 || $flop_branch([lindex $next 0]) ne $flop_branch($flop)} {
    error "scan stitch: first stage [$flop getName] has no single second stage on its clock"
  }
  set first_stage([lindex $next 0]) $flop
  set is_first_stage($flop) 1
}

# UNITS
set units {}
foreach flop $flops {
  if {[info exists is_first_stage($flop)]} {
    continue
  }
  set members [list $flop]
  if {[info exists first_stage($flop)]} {
    set members [list $first_stage($flop) $flop]
  }
  lassign [cell_centre $flop] x y
  lappend units [list $x $y $flop_branch($flop) $members]
}

# KNOWN AFTER RESET
# In the function scan_out shows the last flop of its chain, which must be
# known once rst_n has been applied. An unknown is carried forward from the
# SRAM outputs and the flops without a reset, through logic and through the
# D, RESET_B and CLK pins of flops, and the flops it never reaches can end
# a chain.
proc mark_outputs {inst unknown_name queue_name} {
  upvar 1 $unknown_name unknown $queue_name queue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && ![dict exists $unknown $net]} {
      dict set unknown $net 1
      lappend queue $net
    }
  }
}

set unknown [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ([info exists flop_branch($inst)] && ![has_reset $inst])} {
    mark_outputs $inst unknown queue
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  foreach iterm [[lindex $queue $index] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm getIoType] eq "OUTPUT" || [$master isBlock] || [string match PAD* [$master getType]]} {
      continue
    }
    if {[info exists flop_branch($inst)] && [lsearch -exact {D RESET_B CLK} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    mark_outputs $inst unknown queue
  }
}
set known_flops 0
foreach flop $flops {
  if {![dict exists $unknown [[$flop findITerm Q] getNet]]} {
    incr known_flops
  }
}
puts "scan stitch: $known_flops flops known after reset"

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_first {units start branch} {
  set left $units
  set here $start
  set order {}
  while {[llength $left] > 0} {
    set best -1
    set best_cost 0
    set index 0
    foreach unit $left {
      set cost [distance $unit $here]
      if {$branch ne "" && [lindex $unit 2] ne $branch} {
        set cost [expr {$cost + 1e12}]
      }
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set here [lindex $left $best]
    set branch [lindex $here 2]
    lappend order $here
    set left [lreplace $left $best $best]
  }
  return $order
}

proc two_opt {path} {
  set count [llength $path]
  for {set round 0} {$round < 3} {incr round} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      set ab [distance $a $b]
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {[distance $a $c] + [distance $b $d] < $ab + [distance $c $d]} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] \
            [lrange $path [expr {$j + 1}] end]]
          set b [lindex $path [expr {$i + 1}]]
          set ab [distance $a $b]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $path
}

proc pad_iterm {block port_name pin} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $port_name"
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "scan stitch: port $port_name reaches no pad"
}

# CHAIN ENDS
# scan_out shows its chain's last flop in the function too, and drives the
# 10 pF board load from there. A reset synchroniser's second stage holds 1
# from the release to the next reset, so these end the chains, the
# westmost on chain 0, to keep the scan_out pads still. A synchroniser of a
# constant 1 is taken as a reset synchroniser. Chains left over take the
# known rising-edge flop nearest their scan_out pad, wherever that flop
# stands. A flop that drives a clock mux or buffer (echo_div) or a pad (the
# echo_clk register and the other outputs) is left out, to keep the
# scan_out wire off a clock and off a port's own path.
proc feeds_clock {flop clock_cells} {
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $clock_cells $inst] || [string match PAD* [[$inst getMaster] getType]]} {
      return 1
    }
  }
  return 0
}

proc tied_high {flop} {
  set net [[$flop findITerm D] getNet]
  set high 1
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tiehi* $master_name]} {
      return $high
    }
    if {[string match sg13g2_tielo* $master_name]} {
      return [expr {!$high}]
    }
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master_name -> kind]} {
      return 0
    }
    if {$kind eq "inv"} {
      set high [expr {!$high}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set reset_ends {}
foreach unit $units {
  set members [lindex $unit 3]
  set flop [lindex $members end]
  if {[llength $members] == 2 && [tied_high [lindex $members 0]] && $flop_edge($flop) eq "rise"
      && ![dict exists $unknown [[$flop findITerm Q] getNet]] && ![feeds_clock $flop $clock_cells]} {
    lappend reset_ends $unit
  }
}
set reset_ends [lrange [lsort -integer -index 0 $reset_ends] 0 [expr {$chain_count - 1}]]
puts "scan stitch: [llength $reset_ends] reset synchronisers end chains"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < [llength $reset_ends]} {
    set chain_end($chain) [lindex $reset_ends $chain]
    set units [lsearch -all -inline -not -exact $units $chain_end($chain)]
    continue
  }
  set finish [cell_centre [[pad_iterm $block "scan_out\[$chain\]" c2p] getInst]]
  set last -1
  set index 0
  foreach unit $units {
    set flop [lindex $unit 3 end]
    if {$flop_edge($flop) eq "rise" && ![dict exists $unknown [[$flop findITerm Q] getNet]]
        && ![feeds_clock $flop $clock_cells]
        && ($last < 0 || [distance $unit $finish] < [distance [lindex $units $last] $finish])} {
      set last $index
    }
    incr index
  }
  set chain_end($chain) {}
  if {$last < 0} {
    puts "scan stitch: warning, no flop known after reset is left to end chain $chain"
  } else {
    set chain_end($chain) [lindex $units $last]
    set units [lreplace $units $last $last]
  }
}

# STRIPS OF EQUAL SIZE, WEST TO EAST
set units [lsort -integer -index 0 $units]
set flops_per_chain [expr {double([llength $flops]) / $chain_count}]
set boundaries {}
set total 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set region($chain) {}
  set total [expr {$total + $flops_per_chain - [llength [lindex $chain_end($chain) 3]]}]
  lappend boundaries $total
}
set filled 0
foreach unit $units {
  set size [llength [lindex $unit 3]]
  set chain 0
  while {$chain < $chain_count - 1 && $filled + $size / 2.0 >= [lindex $boundaries $chain]} {
    incr chain
  }
  lappend region($chain) $unit
  incr filled $size
}

# ORDER
# Each chain is built nearest neighbour first, from the falling-edge flop if
# its strip holds one and else from its scan_in pad. It keeps to one branch
# until that branch is used up, and the branch of its end comes last. A few
# rounds of 2-opt then shorten each branch's stretch, whose ends stay in
# place.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [cell_centre [[pad_iterm $block "scan_in\[$chain\]" p2c] getInst]]
  set first_branch {}
  foreach unit $region($chain) {
    if {[string match "* fall" [lindex $unit 2]]} {
      set start [lrange $unit 0 1]
      set first_branch [lindex $unit 2]
      break
    }
  }

  set stretches {}
  set stretch {}
  foreach unit [nearest_first $region($chain) $start $first_branch] {
    if {[llength $stretch] > 0 && [lindex $unit 2] ne [lindex $stretch end 2]} {
      lappend stretches $stretch
      set stretch {}
    }
    lappend stretch $unit
  }
  lappend stretches $stretch

  set last $chain_end($chain)
  if {$last ne ""} {
    set index [lsearch -exact [lmap stretch $stretches {lindex $stretch 0 2}] [lindex $last 2]]
    if {$index < 0} {
      lappend stretches [list $last]
    } else {
      set moved [concat [lindex $stretches $index] [list $last]]
      set stretches [concat [lreplace $stretches $index $index] [list $moved]]
    }
  }

  set order($chain) {}
  foreach stretch $stretches {
    foreach unit [two_opt $stretch] {
      lappend order($chain) {*}[lindex $unit 3]
    }
  }
}

# NETS
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# LOCKUP LATCHES
# A latch goes between two flops of different branches or edges. It is
# open while the launching branch's clock is low, so the capturing branch
# gets half a period of hold. RESET_B has a tie cell of its own. The latch
# stands beside the launching flop, so that the long wire to the next
# branch hangs on the latch and not on a flop that drives a pad: halfway
# along, it added 0.5 ns to the echo_clk output.
proc add_lockup {block latch_master tie_master name from_net clock_net x y} {
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set tie_net [odb::dbNet_create $block ${name}_reset_b]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $from_net
  [$latch findITerm GATE_N] connect $clock_net
  set out_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out_net
  list $latch $out_net
}

# CHAINS
set lockup_count 0
set chains_file $::build_dir/place/scan_chains.txt
file mkdir [file dirname $chains_file]
set chains_out [open $chains_file w]
puts $chains_out "# chain order instance kind"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [output_net $block [pad_iterm $block "scan_in\[$chain\]" p2c] scan_in_$chain]
  set previous NULL
  set position 0
  set chain_lockups 0
  foreach flop $order($chain) {
    if {$previous ne "NULL" && $flop_branch($previous) ne $flop_branch($flop)} {
      lassign [cell_centre $previous] x y
      lassign [add_lockup $block $lockup_master $tie_master scan_lockup_$lockup_count \
        $previous_net $flop_clock($previous) $x $y] latch previous_net
      puts $chains_out "$chain $position [$latch getName] lockup"
      incr position
      incr chain_lockups
      incr lockup_count
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    puts $chains_out "$chain $position [$flop getName] $flop_edge($flop)"
    incr position
    set previous_net [output_net $block [$flop findITerm Q] "[$flop getName]_scan_q"]
    set previous $flop
  }

  # SCAN OUT PAD
  set pad_input [pad_iterm $block "scan_out\[$chain\]" c2p]
  set old_net [$pad_input getNet]
  if {$old_net ne "NULL"} {
    $pad_input disconnect
    set left [$old_net getITerms]
    if {[llength $left] == 1} {
      set tie [[lindex $left 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
  }
  $pad_input connect $previous_net
  puts "scan stitch: chain $chain, [expr {$position - $chain_lockups}] flops, $chain_lockups lockup latches"
}
close $chains_out
puts "scan stitch: [llength $flops] flops in $chain_count chains, $lockup_count lockup latches, $chains_file"

# SUPPLIES
global_connect
