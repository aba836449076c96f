source [file join [file dirname [info script]] setup.tcl]

set step $::env(VIEW_STEP)
set out $::env(VIEW_OUT)
file mkdir [file dirname $out]

# LAYOUT
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# ABSTRACT AND NETLIST
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
  write_verilog $out.v
  write_verilog -include_pwr_gnd $out.pg.v
  exit
}

# CONSTRAINTS
# The views describe the chip with its clock tree, so each mode's clocks
# are propagated.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

if {$step eq "sdc"} {
  write_sdc -digits 4 $out.sdc
  exit
}

# PARASITICS
source [file join [file dirname [info script]] extraction.tcl]
define_process_corner -ext_model_index 0 $timing_corners
extract_scaled $timing_corners $out.spef

# TIMING MODEL
# The model's SDC has no set_driving_cell line, because the tool counts
# the clock port's driver into every arc it writes.
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name [file tail $out] -cell_name $design $out.lib
