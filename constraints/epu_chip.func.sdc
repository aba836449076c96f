# CORE CLOCK
create_clock -name core_clk -period 10.0 [get_ports core_clk]

# The divided echo clock is defined on the mux output, one cell behind the
# divider register, because the tree builder cannot start a clock on a
# register's own output.
create_generated_clock -name echo_div -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_core.u_clk_rst.u_echo_mux.u_cell/X]

# The forwarded clock leaves the falling-edge register in clk_rst, which
# samples the inverted divider, so it rises on the fourth core_clk edge
# after echo_div rises (15 ns) and leads each data change by 5 ns.
create_generated_clock -name echo_clk -source [get_ports core_clk] -edges {4 6 8} \
  [get_ports echo_clk]

# ADC AND RING CLOCKS
create_clock -name adc_clk -period 50.0 [get_ports adc_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# CLOCK TREE
# The flow reads this file again once the tree is built, and the clocks
# are then timed through it.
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
set_case_analysis 0 [get_ports test_mode] ;# clock muxes select the pad clocks
set_case_analysis 0 [get_ports scan_en] ;# clock gates follow their enables

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs] ;# pF, as in the pad library

# ADC PORT
set_input_delay -clock adc_clk -min 2.0 [get_ports {adc_data[*] chirp_trig}]
set_input_delay -clock adc_clk -max 22.0 [get_ports {adc_data[*] chirp_trig}]

# RING PORT
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_sel ring_in}]
set_input_delay -clock ring_clk -max 18.0 [get_ports {ring_sel ring_in}]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]
set_output_delay -clock ring_clk -max 28.0 [get_ports ring_out]

# ECHO STREAM
set_output_delay -clock echo_clk -min 0.0 [get_ports {echo_data[*] echo_valid}]
set_output_delay -clock echo_clk -max 9.0 [get_ports {echo_data[*] echo_valid}]

# SCAN PORTS
# scan_en holds every scan mux on its functional input, so the value of
# scan_in changes nothing in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# scan_out carries chain data only in shift mode. Here only its delay from
# the last register of each chain is bounded.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}] ;# no hold relation in this mode

# ASYNCHRONOUS PORTS
# rst_n asserts at once in every domain and is released through the reset
# synchronisers, so only its delay to the registers is bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# no hold relation to any clock

# irq and fault are levels that the host reads without a clock, so only
# their delay from the register is bounded.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {irq fault}]
set_false_path -hold -to [get_ports {irq fault}] ;# no hold relation to any clock

# CLOCK DOMAIN CROSSINGS
# The pad clocks are asynchronous to each other. Each crossing below goes
# through two-flop synchronisers or carries words held stable by a
# handshake, so its delay is bounded by the shortest period and hold is not
# checked.

# Sample FIFO write side into the core: Gray write pointer, status pulses
# and the words that the pointer qualifies.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk] ;# asynchronous, bounded above

# Sample FIFO read pointer and the clear request into adc_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk] ;# asynchronous, bounded above

# Ring request toggle and the request word it qualifies.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# asynchronous, bounded above

# Ring acknowledge toggle and the read word it qualifies.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# asynchronous, bounded above
