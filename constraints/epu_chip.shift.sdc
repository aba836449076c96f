# CORE CLOCK
# In test mode the clock muxes put the adc_clk, ring_clk and echo registers
# on core_clk, which is the only clock.
create_clock -name core_clk -period 50.0 [get_ports core_clk]

# CLOCK TREE
# The flow reads this file again once the tree is built, and the clock is
# then timed through it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MARGINS
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
set_case_analysis 1 [get_ports test_mode] ;# test clocks, reset synchronisers bypassed

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs] ;# pF, as in the pad library

# PORTS
# The tester drives and strobes every port against core_clk, scan_en and
# rst_n included.
set tester_inputs [delete_from_list [all_inputs] [get_ports {core_clk test_mode}]]
set_input_delay -clock core_clk -min 5.0 $tester_inputs
set_input_delay -clock core_clk -max 20.0 $tester_inputs
set_output_delay -clock core_clk -min 0.0 [all_outputs]
set_output_delay -clock core_clk -max 20.0 [all_outputs]
