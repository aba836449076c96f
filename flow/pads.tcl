# PAD ORDER
# North and south run west to east, east and west run south to north.
# A signal pad is named by its port, a supply pad by its instance.
set pad_order(south) {
  core_clk rst_n test_mode scan_en
  u_pad_vdd_south0 u_pad_vss_south0
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  u_pad_iovdd_south0 u_pad_iovss_south0
  u_pad_vdd_south1 u_pad_vss_south1
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}

set pad_order(east) {
  u_pad_iovdd_east0 u_pad_iovss_east0
  echo_data[0] echo_data[1] echo_data[2] echo_data[3]
  echo_data[4] echo_data[5] echo_data[6] echo_data[7]
  echo_clk
  u_pad_vdd_east0 u_pad_vss_east0
  echo_valid
  echo_data[8] echo_data[9] echo_data[10] echo_data[11]
  echo_data[12] echo_data[13] echo_data[14] echo_data[15]
  u_pad_iovdd_east1 u_pad_iovss_east1
}

set pad_order(north) {
  u_pad_iovdd_north0
  chirp_trig irq
  u_pad_vdd_north0 u_pad_vss_north0
  fault
  u_pad_iovss_north0
  ring_out
  u_pad_vdd_north1 u_pad_vss_north1
  ring_in ring_sel ring_clk
}

set pad_order(west) {
  u_pad_iovdd_west0
  adc_clk
  adc_data[0] adc_data[1] adc_data[2] adc_data[3]
  adc_data[4] adc_data[5] adc_data[6] adc_data[7]
  u_pad_vdd_west0 u_pad_vss_west0
  adc_data[8] adc_data[9] adc_data[10] adc_data[11]
  adc_data[12] adc_data[13] adc_data[14] adc_data[15]
  u_pad_iovss_west0
}

# PAD LOOKUP
# A port's pad is the pad cell whose pad pin is on the port's net.
proc find_pad {block name} {
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "pad"
          && [string match PAD* [[$inst getMaster] getType]]} {
        return [$inst getName]
      }
    }
    error "port $name reaches no pad cell"
  }
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {$inst_name eq $name || [string match "*.$name" $inst_name] || [string match "*/$name" $inst_name]} {
      return $inst_name
    }
  }
  error "no pad instance $name"
}

set placed_pads {}
foreach side {north east south west} {
  set names {}
  foreach entry $pad_order($side) {
    lappend names [find_pad $block $entry]
  }
  set pads_on_side($side) $names
  lappend placed_pads {*}$names
}

set pad_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr pad_count
  }
}
if {$pad_count != [llength $placed_pads] || [llength [lsort -unique $placed_pads]] != $pad_count} {
  error "pad order lists [llength $placed_pads] pads, the netlist has $pad_count"
}

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING
# The pad cells' outer edge lies inside the room kept for the seal ring
# and the bond pads.
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset [expr {$seal_room + $bond_pad_size}]

foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  place_pads -row $row -mode uniform $pads_on_side($side)
}

place_corners sg13g2_Corner

set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# BOND PADS
# Each bond pad abuts the outer edge of its pad cell, where the pad pin
# runs from Metal2 to TopMetal2. Tools differ in how this command escapes
# bus brackets in names, so it is given patterns with ? in their place.
set bond_pads {}
foreach name $placed_pads {
  lappend bond_pads [regsub -all {\\?[][]} $name ?]
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] $bond_pads

remove_io_rows
