# SCAN ENABLE
# SCE of every scan flop joins the net that the scan_en pad drives. The
# pad's own net is taken, whatever synthesis put behind it, and the
# placement repair builds its buffer tree.
set scan_en_pad [$block findInst [find_pad $block scan_en]]
set scan_en_net [[$scan_en_pad findITerm p2c] getNet]
if {$scan_en_net eq "NULL"} {
  error "the scan_en pad drives no net"
}

# SWAP
# Every plain flop becomes its scan twin. Until the chains are stitched,
# SCD is tied to the flop's own Q: with scan_en at 0 the flop loads D as
# before, and the tie adds no new timing path that could come near the
# critical ones.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_\d+)$} $master_name -> flop]} {
    continue
  }
  set twin [$db findMaster sg13g2_s$flop]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  if {![dict exists $connections Q]} {
    [$scan_flop findITerm Q] connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_flop findITerm SCD] connect [[$scan_flop findITerm Q] getNet]
  dict incr swapped $master_name
}

set flop_count 0
dict for {master_name count} $swapped {
  puts "scan swap: $count $master_name"
  incr flop_count $count
}

set remaining 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
puts "scan swap: $flop_count flops on scan_en net [$scan_en_net getName], $remaining plain flops left"
if {$remaining > 0} {
  error "$remaining flops have no scan twin"
}

set report [open $stage_dir/scan_swap.txt w]
puts $report "scan_flops $flop_count"
dict for {master_name count} $swapped {
  puts $report "$master_name $count"
}
close $report
