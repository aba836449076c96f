kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

[timing]
max_delay_ns = 10.0

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["adc_clk"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["echo_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["echo_div"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# PORTS

[[timing.port]]
name = ["adc_data*", "chirp_trig"]
modes = ["func"]
input_ns = [2.0, 22.0]
against = "pin"

[[timing.port]]
name = ["ring_in", "ring_sel"]
modes = ["func"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 28.0]
against = "pin"

[[timing.port]]
name = ["echo_data*", "echo_valid"]
modes = ["func"]
output_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [5.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# GOALS

[[goal]]
figure = "bench_max_measurement_cycles"
max = 20000

# Outline fixed at RTL freeze: 3,259 um square die for 53% utilization.
[[goal]]
figure = "die_area_um2"
max = 10621081
