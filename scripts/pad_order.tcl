set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design epu_chip
set expected_pads 76

set def_file build/place/$design.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
set out_file doc/pad_order.rst
if {[info exists ::env(PAD_ORDER)]} {
  set out_file $::env(PAD_ORDER)
}

proc fail {message} {
  puts stderr "pad order: $message"
  exit 1
}

# VIEWS
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the bond pad LEF cannot be found"
}
if {![file exists $def_file]} {
  fail "no placed database at $def_file"
}
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
foreach cell {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
} {
  read_lef $kit_dir/sg13g2_sram/lef/$cell.lef
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# PAD CELLS AND BOND PADS
# Corners and fillers are PAD SPACER cells, and the bond pads are COVER
# cells, so both are kept apart by their class.
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] && $type ne "PAD_SPACER"} {
    lappend pads $inst
  } elseif {[string match COVER* $type]} {
    lappend bond_pads $inst
  }
}
if {[llength $pads] != $expected_pads} {
  fail "found [llength $pads] pad cells in $def_file, expected $expected_pads"
}

proc display_name {name} {
  string map {\\ {}} $name
}

# SIDES
# A pad belongs to the die edge nearest to it.
set entries {}
foreach inst $pads {
  set box [$inst getBBox]
  set gaps [list \
    south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}]]
  set side south
  foreach {name gap} $gaps {
    if {$gap < [dict get $gaps $side]} {
      set side $name
    }
  }
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  switch $side {
    south {set key [list 0 $centre_x]}
    east  {set key [list 1 $centre_y]}
    north {set key [list 2 [expr {-$centre_x}]]}
    west  {set key [list 3 [expr {-$centre_y}]]}
  }
  set along [expr {$side in {south north} ? $centre_x : $centre_y}]
  lappend entries [list {*}$key $inst $side $along]
}
set entries [lsort -real -index 1 $entries]
set entries [lsort -integer -index 0 $entries]

# BOND PAD MATCH
# The bond pad of a pad cell touches its outer edge and lies beyond it.
proc bond_pad_of {inst side} {
  set box [$inst getBBox]
  set found {}
  foreach bond $::bond_pads {
    set bond_box [$bond getBBox]
    if {[$bond_box xMax] < [$box xMin] || [$bond_box xMin] > [$box xMax]
        || [$bond_box yMax] < [$box yMin] || [$bond_box yMin] > [$box yMax]} {
      continue
    }
    set outside [switch $side {
      south {expr {[$bond_box yMax] <= [$box yMin]}}
      north {expr {[$bond_box yMin] >= [$box yMax]}}
      west  {expr {[$bond_box xMax] <= [$box xMin]}}
      east  {expr {[$bond_box xMin] >= [$box xMax]}}
    }]
    if {$outside} {
      lappend found $bond
    }
  }
  return $found
}

# NETS
# Supply pads have no pad pin. Their bond pad is on the supply pin that
# names the cell (vdd on sg13g2_IOPadVdd, iovss on sg13g2_IOPadIOVss).
set rows {}
foreach entry $entries {
  lassign [lrange $entry 2 end] inst side along
  set name [display_name [$inst getName]]
  set master [[$inst getMaster] getName]

  set pin pad
  if {[[$inst getMaster] findMTerm pad] eq "NULL"} {
    set pin [string tolower [regsub {^sg13g2_IOPad} $master {}]]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "pad $name ($master) has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "pad $name has no net on its pin $pin"
  }
  set signal [display_name [$net getName]]
  set ports [$net getBTerms]
  if {[llength $ports] > 0} {
    set signal [display_name [[lindex $ports 0] getName]]
  }

  set found [bond_pad_of $inst $side]
  if {[llength $found] == 0} {
    fail "pad $name ($signal) has no bond pad on its outer edge"
  }
  if {[llength $found] > 1} {
    fail "pad $name ($signal) has [llength $found] bond pads on its outer edge"
  }
  set bond [lindex $found 0]
  set bond_net [[$bond findITerm pad] getNet]
  if {$bond_net eq "NULL" || [$bond_net getName] ne [$net getName]} {
    fail "bond pad [display_name [$bond getName]] is not on net $signal of pad $name"
  }
  set bond_box [$bond getBBox]
  set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $dbu}]
  set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $dbu}]

  lappend rows [list $side $along $signal $master $name $bond_x $bond_y]
}

# CORE SUPPLY PAIRS
# A VDD pad and a VSS pad side by side on one side form a pair.
set pairs [lrepeat [llength $rows] {}]
set pair_count 0
for {set index 0} {$index < [llength $rows] - 1} {incr index} {
  set this [lindex $rows $index]
  set next [lindex $rows [expr {$index + 1}]]
  set masters [lsort [list [lindex $this 3] [lindex $next 3]]]
  if {[lindex $this 0] eq [lindex $next 0] && [lindex $pairs $index] eq ""
      && $masters eq {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    incr pair_count
    lset pairs $index $pair_count
    lset pairs [expr {$index + 1}] $pair_count
  }
}

# SIDE SUMMARY
set summary {}
foreach side {south east north west} {
  set positions {}
  foreach row $rows {
    if {[lindex $row 0] eq $side} {
      lappend positions [lindex $row 1]
    }
  }
  set positions [lsort -real $positions]
  set steps {}
  for {set index 1} {$index < [llength $positions]} {incr index} {
    lappend steps [format %.3f [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]]
  }
  set steps [lsort -unique $steps]
  set pitch uneven
  if {[llength $steps] == 1} {
    set pitch [lindex $steps 0]
  }
  lappend summary [list $side [llength $positions] $pitch]
}

# TABLE
# An RST simple table, each column as wide as its longest cell.
proc rst_table {header body} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach line $body {
    set column 0
    foreach cell $line {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule {}
  set template {}
  foreach width $widths {
    lappend rule [string repeat = $width]
    lappend template %-${width}s
  }
  set rule [join $rule "  "]
  set template [join $template "  "]

  set text [list $rule [string trimright [format $template {*}$header]] $rule]
  foreach line $body {
    lappend text [string trimright [format $template {*}$line]]
  }
  lappend text $rule
  join $text \n
}

set body {}
set number 0
foreach row $rows pair $pairs {
  lassign $row side along signal master name bond_x bond_y
  incr number
  lappend body [list $number $side [format %.3f $along] $signal $master $name \
    [format %.3f $bond_x] [format %.3f $bond_y] [expr {$pair eq "" ? "" : "P$pair"}]]
}

# DOCUMENT
# The table goes to a new file that is then renamed, so a run that stops
# halfway leaves the committed table as it was.
set text [list \
  ".. This file is generated by scripts/pad_order.tcl from the placed database" \
  "   (build/place/$design.def). It must not be edited by hand: run make pad-order." \
  "" \
  "Pad order" \
  "=========" \
  "" \
  "The $expected_pads pads of $design are numbered counter-clockwise from the south-west" \
  "corner: the south side west to east, the east side south to north, the north" \
  "side east to west and the west side north to south. The position is the pad" \
  "cell's centre along its side (x on the south and north sides, y on the east" \
  "and west sides), and the bond pad centre is given in die coordinates from the" \
  "south-west die corner. Two pads with the same pair number (P1 to P$pair_count) are a" \
  "core supply pair, a VDD and a VSS pad side by side." \
  "" \
  [rst_table {Side Pads {Pitch (um)}} $summary] \
  "" \
  [rst_table {No. Side {Position (um)} Signal {Pad cell} Instance {Bond x (um)} {Bond y (um)} Pair} $body] \
  ""]

set temporary $out_file.new
set channel [open $temporary w]
puts -nonewline $channel [join $text \n]
close $channel
file rename -force $temporary $out_file

puts "pad order: [llength $rows] pads, [llength $bond_pads] bond pads, $pair_count core supply pairs"
foreach line $summary {
  lassign $line side count pitch
  puts "pad order: $side $count pads, pitch $pitch um"
}
puts "pad order: written to $out_file"
