rtl/epu_pkg.sv
rtl/acc_ram.sv
rtl/accumulator.sv
rtl/adc_capture.sv
rtl/bank_ram.sv
rtl/carry_save_product.sv
rtl/clk_rst.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/cordic_phase.sv
rtl/echo_select.sv
rtl/echo_stream.sv
rtl/epu_chip.sv
rtl/epu_core.sv
rtl/fft_butterfly.sv
rtl/fft_engine.sv
rtl/log_power.sv
rtl/peak_divider.sv
rtl/phase_tracker.sv
rtl/pulse_sync.sv
rtl/regs.sv
rtl/reset_sync.sv
rtl/ring_bridge.sv
rtl/ring_port.sv
rtl/sample_fifo.sv
rtl/sequencer.sv
rtl/spectrum_post.sv
rtl/sync2.sv
rtl/table_arb.sv
rtl/table_ram.sv
rtl/window_load.sv
