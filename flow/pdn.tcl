source [file join [file dirname [info script]] setup.tcl]

set stage_dir $build_dir/pdn
file mkdir $stage_dir
read_db $build_dir/floorplan/$design.odb
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY CONNECTIONS
# The pads' own rules were added with the pad ring; these add the cells
# and the memories, whose array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rings and straps are sized in the power grid notes. TopMetal2 lines over
# 5 um wide keep 5 um apart (TM2.bR), so the two rings stand 6 um apart
# and the VDD and VSS straps half a pitch apart.
set ring_width 20.0
set ring_spacing 6.0
set ring_core_offset 6.0
set tm2_width 10.0
set tm2_pitch 100.8
set tm1_width 2.2
set tm1_pitch 98.4

define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -starts_with GROUND \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset [expr {$tm1_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -offset [expr {$tm2_pitch / 4}] -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MEMORY GRIDS
# Metal5 straps cross the memories' Metal4 stripes (VDD!, VDDARRAY!, VSS!)
# and meet the TopMetal1 straps above. One pair lies over the periphery
# along the pin edge, where the short VDD! stripes end, and the rest cross
# the array. A memory turned MX has its periphery at the top, so each
# master and orientation gets a grid of its own.
set m5_width 2.0
set m5_spacing 2.0
set m5_pitch 80.0
set periphery_offset 8.0

set memory_grids {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set key [list [$master getName] [$inst getOrient]]
  if {[lsearch -exact $memory_grids $key] < 0} {
    lappend memory_grids $key
  }
}

foreach key $memory_grids {
  lassign $key cell orient
  set height [expr {double([[[ord::get_db] findMaster $cell] getHeight]) / $dbu}]
  set pair [expr {2 * $m5_width + $m5_spacing}]
  if {$orient eq "MX"} {
    set periphery [expr {$height - $periphery_offset - $pair}]
    set array_offset [expr {$periphery - $m5_pitch}]
    set array_count [expr {int(($array_offset - $periphery_offset) / $m5_pitch) + 1}]
    set array_offset [expr {$array_offset - ($array_count - 1) * $m5_pitch}]
  } else {
    set periphery $periphery_offset
    set array_offset [expr {$periphery + $m5_pitch}]
    set array_count [expr {int(($height - $periphery_offset - $pair - $array_offset) / $m5_pitch) + 1}]
  }

  set grid memory_${cell}_$orient
  define_pdn_grid -name $grid -macro -cells $cell -orient $orient \
    -voltage_domains CORE -grid_over_boundary -starts_with POWER
  add_pdn_stripe -grid $grid -layer Metal5 -width $m5_width -spacing $m5_spacing \
    -pitch [expr {$height}] -offset $periphery -number_of_straps 1
  add_pdn_stripe -grid $grid -layer Metal5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $array_offset -number_of_straps $array_count
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen -dont_add_pins

# PAD LINKS
# The supply pads reach the core side only on TopMetal2 (vdd) and
# TopMetal1 (vss), so the links are drawn here rather than by the ring.
# VDD is the outer ring. A north or south VSS link crosses it on TopMetal1,
# the other layer. On the west and east sides the ring is TopMetal1, so a
# VSS link climbs to a TopMetal2 bridge over the VDD ring. VSS links are
# narrowed to a window clear of the VDD straps that run out to the VDD
# ring, by 2 um on TopMetal1 and 5 um on TopMetal2.
set core [$block getCoreArea]
set cx0 [$core xMin]
set cy0 [$core yMin]
set cx1 [$core xMax]
set cy1 [$core yMax]
set offset_dbu [expr {round($ring_core_offset * $dbu)}]
set width_dbu [expr {round($ring_width * $dbu)}]
set spacing_dbu [expr {round($ring_spacing * $dbu)}]
set inset_dbu [expr {round(5.0 * $dbu)}]
set tech [[ord::get_db] getTech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]

# Distance from the core edge to the edges of each ring, outwards.
set vss_inner $offset_dbu
set vss_outer [expr {$offset_dbu + $width_dbu}]
set vdd_inner [expr {$vss_outer + $spacing_dbu}]
set vdd_outer [expr {$vdd_inner + $width_dbu}]

# Master coordinates go into the die by the instance's orientation and the
# corner of its outline, which stays portable where Tcl has no Rect type.
proc to_die {inst x y} {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0     {set point [list $x $y]}
    R90    {set point [list [expr {$h - $y}] $x]}
    R180   {set point [list [expr {$w - $x}] [expr {$h - $y}]]}
    R270   {set point [list $y [expr {$w - $x}]]}
    MX     {set point [list $x [expr {$h - $y}]]}
    MY     {set point [list [expr {$w - $x}] $y]}
    MXR90  {set point [list $y $x]}
    MYR90  {set point [list [expr {$h - $y}] [expr {$w - $x}]]}
  }
  list [expr {[$box xMin] + [lindex $point 0]}] [expr {[$box yMin] + [lindex $point 1]}]
}

proc pin_shape {inst pin layer side} {
  set best {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      lassign [to_die $inst [$box xMin] [$box yMin]] ax ay
      lassign [to_die $inst [$box xMax] [$box yMax]] bx by
      set shape [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
      # keep the shape nearest the core
      set nearness [dict get {south {3 1} north {1 -1} west {2 1} east {0 -1}} $side]
      set value [expr {[lindex $nearness 1] * [lindex $shape [lindex $nearness 0]]}]
      if {$best eq "" || $value > $best_value} {
        set best $shape
        set best_value $value
      }
    }
  }
  return $best
}

# A box is given along the pad edge (a0 a1) and across it as distances
# from the core edge, counted outwards (d0 d1).
proc side_box {side a0 a1 d0 d1} {
  upvar #0 cx0 cx0 cy0 cy0 cx1 cx1 cy1 cy1
  switch $side {
    south {return [list $a0 [expr {$cy0 - $d1}] $a1 [expr {$cy0 - $d0}]]}
    north {return [list $a0 [expr {$cy1 + $d0}] $a1 [expr {$cy1 + $d1}]]}
    west  {return [list [expr {$cx0 - $d1}] $a0 [expr {$cx0 - $d0}] $a1]}
    east  {return [list [expr {$cx1 + $d0}] $a0 [expr {$cx1 + $d1}] $a1]}
  }
}

# Spans along the pad edge, widened by the clearance, of the net's straps
# on the layer that run across the core edge on that side.
proc strap_bands {net layer side clearance} {
  upvar #0 cx0 cx0 cy0 cy0 cx1 cx1 cy1 cy1
  set bands {}
  foreach swire [$net getSWires] {
    foreach strap [$swire getWires] {
      if {[$strap isVia] || [$strap getTechLayer] ne $layer} {
        continue
      }
      set outside [dict get [list south [expr {[$strap yMin] < $cy0}] north [expr {[$strap yMax] > $cy1}] \
        west [expr {[$strap xMin] < $cx0}] east [expr {[$strap xMax] > $cx1}]] $side]
      if {!$outside} {
        continue
      }
      if {$side in {south north} && [$strap getDX] < [$strap getDY]} {
        lappend bands [list [expr {[$strap xMin] - $clearance}] [expr {[$strap xMax] + $clearance}]]
      } elseif {$side in {west east} && [$strap getDX] > [$strap getDY]} {
        lappend bands [list [expr {[$strap yMin] - $clearance}] [expr {[$strap yMax] + $clearance}]]
      }
    }
  }
  return [lsort -integer -index 0 $bands]
}

# Widest part of a0..a1 that no strap of the net on the layer, running
# across the pad edge, comes within the clearance of.
proc clear_window {net layer side a0 a1 clearance} {
  set best {0 0}
  set start $a0
  foreach band [strap_bands $net $layer $side $clearance] {
    lassign $band b0 b1
    if {$b1 <= $start || $b0 >= $a1} {
      continue
    }
    if {$b0 - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $b0]
    }
    set start [expr {max($start, $b1)}]
  }
  if {$a1 - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $a1]
  }
  return $best
}

proc add_box {swire layer box} {
  lassign $box x0 y0 x1 y1
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
}

# TopVia2 array over a box, by the kit's via rule (0.9 um cuts at 1.96 um,
# 0.5 um enclosure). It returns 0 where the box takes no cut.
proc add_via_array {block swire box} {
  lassign $box x0 y0 x1 y1
  set cut 900
  set space 1060
  set enclosure 500
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($cut + $space)}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set name pad_link_via_${columns}x$rows
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set tech [[ord::get_db] getTech]
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viaTop2Array]
    set params [odb::dbViaParams]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $params $setter $enclosure
    }
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  return 1
}

# Outlines of the TopVia2 arrays of both supplies that come near a box.
proc top_vias_near {block box margin} {
  lassign $box x0 y0 x1 y1
  set found {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox xMax] + $margin <= $x0 || [$sbox xMin] - $margin >= $x1
            || [$sbox yMax] + $margin <= $y0 || [$sbox yMin] - $margin >= $y1} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![$via hasParams]
            || [[[$via getViaParams] getCutLayer] getName] ne "TopVia2"} {
          continue
        }
        lappend found [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $found
}

# Parts of a box outside another.
proc box_minus {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole h0 k0 h1 k1
  if {$h1 <= $x0 || $h0 >= $x1 || $k1 <= $y0 || $k0 >= $y1} {
    return [list $box]
  }
  set parts {}
  if {$h0 > $x0} {lappend parts [list $x0 $y0 $h0 $y1]}
  if {$h1 < $x1} {lappend parts [list $h1 $y0 $x1 $y1]}
  set m0 [expr {max($x0, $h0)}]
  set m1 [expr {min($x1, $h1)}]
  if {$k0 > $y0} {lappend parts [list $m0 $y0 $m1 $k0]}
  if {$k1 < $y1} {lappend parts [list $m0 $k1 $m1 $y1]}
  return $parts
}

# TopVia2 arrays over the overlap of two boxes. Where a grid strap crosses
# the ring inside the overlap, pdngen has drawn an array of its own there,
# and a second array on another grid gave cut shorts and cut spacings. The
# overlap is therefore cut around every TopVia2 array already drawn, its
# own new ones included, held off by the cut spacing of 1.06 um.
proc add_top_vias {block swire box_a box_b} {
  set x0 [expr {max([lindex $box_a 0], [lindex $box_b 0])}]
  set y0 [expr {max([lindex $box_a 1], [lindex $box_b 1])}]
  set x1 [expr {min([lindex $box_a 2], [lindex $box_b 2])}]
  set y1 [expr {min([lindex $box_a 3], [lindex $box_b 3])}]
  set space 1060
  set pending [list [list $x0 $y0 $x1 $y1]]
  set arrays 0
  while {[llength $pending] > 0} {
    set piece [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set near [top_vias_near $block $piece $space]
    if {[llength $near] == 0} {
      incr arrays [add_via_array $block $swire $piece]
      continue
    }
    lassign [lindex $near 0] v0 w0 v1 w1
    set hole [list [expr {$v0 - $space}] [expr {$w0 - $space}] [expr {$v1 + $space}] [expr {$w1 + $space}]]
    set pending [concat $pending [box_minus $piece $hole]]
  }
  if {$arrays == 0} {
    error "pad link overlap $x0 $y0 $x1 $y1 takes no TopVia2 cut"
  }
}

# Metal over 30 um wide needs slits (Slt.c), so each link is drawn as
# fingers of 22 um or so, 6 um apart like the rings. A finger that crosses
# a 20 um ring then leaves no 30 um square of metal. A strap of the link's
# own net that crosses the window is kept as a finger of its own, with a
# gap on each side, since a finger edge beside it would leave a notch. It
# already lands on the ring by pdngen's vias.
set finger_max [expr {round(22.0 * $dbu)}]
set finger_gap [expr {round(6.0 * $dbu)}]

proc fingers {net layer side a0 a1} {
  upvar #0 finger_max finger_max finger_gap finger_gap dbu dbu
  set pieces {}
  set result {}
  set start $a0
  foreach band [strap_bands $net $layer $side 0] {
    lassign $band b0 b1
    if {$b1 <= $a0 || $b0 >= $a1} {
      continue
    }
    lappend pieces [list $start [expr {$b0 - $finger_gap}]]
    if {min($b1, $a1) - max($b0, $a0) >= round(5.0 * $dbu)} {
      lappend result [list [expr {max($b0, $a0)}] [expr {min($b1, $a1)}] strap]
    }
    set start [expr {$b1 + $finger_gap}]
  }
  lappend pieces [list $start $a1]

  foreach piece $pieces {
    lassign $piece p0 p1
    if {$p1 - $p0 < round(5.0 * $dbu)} {
      continue
    }
    set count [expr {($p1 - $p0 + 2 * $finger_gap + $finger_max - 1) / ($finger_max + $finger_gap)}]
    set width [expr {(($p1 - $p0 - ($count - 1) * $finger_gap) / $count) / 10 * 10}]
    for {set i 0} {$i < $count} {incr i} {
      set f0 [expr {$p0 + $i * ($width + $finger_gap)}]
      lappend result [list $f0 [expr {$f0 + $width}] link]
    }
  }
  return [lsort -integer -index 0 $result]
}

set vdd_net [$block findNet VDD]
set vss_net [$block findNet VSS]
set feeds {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $cy0} {
    set side south
    set along [list [$box xMin] [$box xMax]]
    set pad_edge [expr {$cy0 - [$box yMax]}]
  } elseif {[$box yMin] >= $cy1} {
    set side north
    set along [list [$box xMin] [$box xMax]]
    set pad_edge [expr {[$box yMin] - $cy1}]
  } elseif {[$box xMax] <= $cx0} {
    set side west
    set along [list [$box yMin] [$box yMax]]
    set pad_edge [expr {$cx0 - [$box xMax]}]
  } else {
    set side east
    set along [list [$box yMin] [$box yMax]]
    set pad_edge [expr {[$box xMin] - $cx1}]
  }
  set l0 [expr {[lindex $along 0] + $inset_dbu}]
  set l1 [expr {[lindex $along 1] - $inset_dbu}]

  if {$master_name eq "sg13g2_IOPadVdd"} {
    set pin [pin_shape $inst vdd $tm2 $side]
    set layer $tm2
  } else {
    set pin [pin_shape $inst vss $tm1 $side]
    set layer $tm1
  }
  lassign $pin px0 py0 px1 py1
  set pin_depth [dict get [list south [expr {$cy0 - $py0}] north [expr {$py1 - $cy1}] \
    west [expr {$cx0 - $px0}] east [expr {$px1 - $cx1}]] $side]

  if {$master_name eq "sg13g2_IOPadVdd"} {
    set swire [odb::dbSWire_create $vdd_net ROUTED]
    set ring_boxes {}
    set along [expr {$side in {south north} ? [list $px0 $px1] : [list $py0 $py1]}]
    foreach finger [fingers $vdd_net $tm2 $side {*}$along] {
      lassign $finger f0 f1 kind
      set link [side_box $side $f0 $f1 $vdd_inner $pin_depth]
      set ring_box [side_box $side $f0 $f1 $vdd_inner $vdd_outer]
      add_box $swire $tm2 $link
      if {$side in {west east} && $kind eq "link"} {
        add_top_vias $block $swire $link $ring_box
      }
      lappend ring_boxes $ring_box
    }
  } elseif {$side in {south north}} {
    lassign [clear_window $vdd_net $tm1 $side $l0 $l1 [expr {round(2.0 * $dbu)}]] w0 w1
    if {$w1 - $w0 < round(10.0 * $dbu)} {
      error "no room for the VSS link of [$inst getName]"
    }
    set swire [odb::dbSWire_create $vss_net ROUTED]
    set ring_boxes {}
    foreach finger [fingers $vss_net $tm1 $side $w0 $w1] {
      lassign $finger f0 f1 kind
      set link [side_box $side $f0 $f1 $vss_inner $pin_depth]
      set ring_box [side_box $side $f0 $f1 $vss_inner $vss_outer]
      add_box $swire $tm1 $link
      if {$kind eq "link"} {
        add_top_vias $block $swire $link $ring_box
      }
      lappend ring_boxes $ring_box
    }
  } else {
    lassign [clear_window $vdd_net $tm2 $side $l0 $l1 [expr {round(5.0 * $dbu)}]] w0 w1
    if {$w1 - $w0 < round(10.0 * $dbu)} {
      error "no room for the VSS bridge of [$inst getName]"
    }
    set gap_middle [expr {($pad_edge + $vdd_outer) / 2}]
    set overlap [expr {($pad_edge - $vdd_outer) / 4}]
    set swire [odb::dbSWire_create $vss_net ROUTED]
    set ring_boxes {}
    foreach finger [fingers $vss_net $tm2 $side $w0 $w1] {
      lassign $finger f0 f1 kind
      set stub [side_box $side $f0 $f1 [expr {$gap_middle - $overlap}] $pin_depth]
      set bridge [side_box $side $f0 $f1 $vss_inner [expr {$gap_middle + $overlap}]]
      set ring_box [side_box $side $f0 $f1 $vss_inner $vss_outer]
      add_box $swire $tm1 $stub
      add_box $swire $tm2 $bridge
      add_top_vias $block $swire $stub $bridge
      if {$kind eq "link"} {
        add_top_vias $block $swire $bridge $ring_box
      }
      lappend ring_boxes $ring_box
    }
  }
  # The middle finger's landing on the ring is the feed point.
  set ring_box [lindex $ring_boxes [expr {[llength $ring_boxes] / 2}]]
  puts [format "pad link %-20s %-5s %s" [$inst getName] $side [expr {$master_name eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
  lassign $ring_box x0 y0 x1 y1
  lappend feeds [list [[$swire getNet] getName] \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

# FEED POINTS
# Each supply pad feeds its ring where the link lands on it, on
# TopMetal2. The list serves the static drop analysis as its sources.
set feed_file [open $stage_dir/feed_points.txt w]
foreach feed $feeds {
  lassign $feed net x y
  puts $feed_file [format "%s TopMetal2 %.3f %.3f" $net $x $y]
}
close $feed_file


# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

source_hook POST_PDN_TCL

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
