# MACRO LOOKUP
# Each memory is the u_mem of its wrapper; the separator before it may be
# "." (flat netlist) or "/" (hierarchy kept).
set macro_patterns {
  acc0  *u_acc0?u_mem   acc1  *u_acc1?u_mem   acc2  *u_acc2?u_mem   acc3  *u_acc3?u_mem
  bank0 *u_bank0?u_mem  bank1 *u_bank1?u_mem  bank2 *u_bank2?u_mem  bank3 *u_bank3?u_mem
  win   *u_win?u_mem    twid  *u_twid?u_mem   map   *u_map?u_mem    curve *u_curve?u_mem
}

foreach {key pattern} $macro_patterns {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $key: [llength $found] instances match $pattern"
  }
  set macro($key) [lindex $found 0]
  set master [[lindex $found 0] getMaster]
  set macro_width($key) [expr {double([$master getWidth]) / $dbu}]
  set macro_height($key) [expr {double([$master getHeight]) / $dbu}]
}

# PLAN
# Four rows face two logic bands. Row 3 (bank0, bank2, twid) sits at the
# top with its pins down, row 2 (bank1, bank3, map) below the north band
# with its pins up, row 1 (acc0, acc1, win) above the south band with its
# pins down, and row 0 (acc2, acc3, curve) at the bottom with its pins up.
# The macros keep their halo, and the west column keeps the channel free
# along the core edge. The spine between the two bank columns runs
# straight through rows 0 to 2, so acc0 and acc2 are aligned to the east
# edge of bank1 and acc1 and acc3 to the west edge of bank3.
set halo 20.0
set channel 80.0
set spine_width 150.0
set north_band_share 0.55

# Left edges round up to whole sites, so no gap comes out narrower than
# planned; the macros aligned on the east edge of bank1 round down.
proc site_ceil {x} {
  upvar #0 site_width site
  return [expr {ceil($x / $site - 1e-6) * $site}]
}

set west_x0 [site_ceil [expr {$channel + $halo}]]
set west_x1 [expr {$west_x0 + $macro_width(bank1)}]
set east_x0 [site_ceil [expr {$west_x1 + $halo + $spine_width + $halo}]]
set east_x1 [expr {$east_x0 + $macro_width(bank3)}]
set table_x0 [site_ceil [expr {$east_x1 + 2 * $halo}]]
set table_x1 [expr {$table_x0 + $macro_width(map)}]

set column_x(bank0) $west_x0
set column_x(bank1) $west_x0
set column_x(acc0)  [expr {floor(($west_x1 - $macro_width(acc0)) / $site_width + 1e-6) * $site_width}]
set column_x(acc2)  [expr {floor(($west_x1 - $macro_width(acc2)) / $site_width + 1e-6) * $site_width}]
set column_x(bank2) $east_x0
set column_x(bank3) $east_x0
set column_x(acc1)  $east_x0
set column_x(acc3)  $east_x0
foreach key {twid map win curve} {
  set column_x($key) $table_x0
}

if {$table_x1 + $halo + $channel > $core_width} {
  error "macro rows need [format %.1f [expr {$table_x1 + $halo + $channel}]] um, the core is [format %.1f $core_width] um wide"
}

set row0_height [expr {max($macro_height(acc2), $macro_height(acc3), $macro_height(curve))}]
set row1_height [expr {max($macro_height(acc0), $macro_height(acc1), $macro_height(win))}]
set row2_height [expr {max($macro_height(bank1), $macro_height(bank3), $macro_height(map))}]
set row3_height [expr {max($macro_height(bank0), $macro_height(bank2), $macro_height(twid))}]
set band_total [expr {$core_height - $row0_height - $row1_height - $row2_height - $row3_height - 6 * $halo}]
if {$band_total < 200.0} {
  error "logic bands get only [format %.1f $band_total] um of the core height"
}
set south_band [expr {(1.0 - $north_band_share) * $band_total}]

# Row 0 and row 3 stand on the core edges; rows 1 and 2 are back to back
# with both halos between them.
set row_y(0) 0.0
set row_y(1) [expr {$row0_height + $halo + $south_band + $halo}]
set row_y(2) [expr {$row_y(1) + $row1_height + 2 * $halo}]
set row_y(3) [expr {$core_height - $row3_height}]

set placement {
  acc2 0 MX  acc3 0 MX  curve 0 MX
  acc0 1 R0  acc1 1 R0  win 1 R0
  bank1 2 MX bank3 2 MX map 2 MX
  bank0 3 R0 bank2 3 R0 twid 3 R0
}

# PLACEMENT
# Positions are whole sites in x and whole rows in y from the core corner,
# which also keeps them on the manufacturing grid. Row 3 rounds down so
# that it stays inside the core.
foreach {key row orient} $placement {
  set x $column_x($key)
  if {$row == 3} {
    set y [expr {floor($row_y($row) / $row_height + 1e-6) * $row_height}]
  } else {
    set y [expr {ceil($row_y($row) / $row_height - 1e-6) * $row_height}]
  }
  set x_dbu [expr {round(($core_offset + $x) * $dbu)}]
  set y_dbu [expr {round(($core_offset + $y) * $dbu)}]
  set inst $macro($key)
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round(-$halo * $dbu)}] [expr {round(-$halo * $dbu)}] \
    [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
  set box [$inst getBBox]
  puts [format "macro %-6s %-45s %s x %9.3f y %9.3f" $key [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ROWS
cut_rows -halo_width_x $halo -halo_width_y $halo

# SPINE BLOCKAGES
# The spine carries the windowed points, the log bins, the table writes and
# the clock trunk past rows 0 to 2. Soft blockages keep the placer's first
# spread out of it, while buffers and the trunk may still be placed there.
set spine_x0 [expr {$core_offset + $west_x1 + $halo}]
set spine_x1 [expr {$core_offset + $east_x0 - $halo}]
create_blockage -soft -region [list $spine_x0 $core_offset \
  $spine_x1 [expr {$core_offset + $row0_height + $halo}]]
create_blockage -soft -region [list $spine_x0 [expr {$core_offset + $row_y(1) - $halo}] \
  $spine_x1 [expr {$core_offset + $row_y(2) + $row2_height + $halo}]]

# LOGIC REGIONS
# The ring port sits in the north-east gap beside its pads, the ADC capture
# at the west end of the south band, and the echo stream east of the table
# column beside the east pads, each with the local tree of its own clock.
# The stream's region runs from the south band up to the ring's, because
# half of the echo pads lie north of the core supply pads in the middle of
# the side and their output budget leaves no time for a long wire.
# Synthesis keeps the names of the registers only, so the fences hold
# those, and their logic follows.
set band_y0 [expr {$core_offset + $row0_height + $halo}]
set band_y1 [expr {$core_offset + $row_y(1) - $halo}]
# The east regions start one site clear of the table column's halo, since
# a region that touches a macro's keep-out counts the macro as inside.
set east_x0 [expr {$core_offset + $table_x1 + $halo + $site_width}]
set core_x1 [expr {$core_offset + $core_width}]
set core_y1 [expr {$core_offset + $core_height}]
set regions [list \
  ring    *u_core?u_ring?*    [list $east_x0 [expr {$core_offset + $row_y(3) - $halo}] $core_x1 $core_y1] \
  capture *u_core?u_capture?* [list $core_offset $band_y0 [expr {$core_offset + $column_x(acc2)}] $band_y1] \
  stream  *u_core?u_stream?*  [list $east_x0 $band_y0 $core_x1 [expr {$core_offset + $row_y(3) - $halo}]]]

foreach {name pattern area} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $area x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "region %-8s %5d cells in %.0f %.0f %.0f %.0f" $name $members $x0 $y0 $x1 $y1]
}
