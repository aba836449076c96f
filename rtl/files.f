rtl/epu_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/epu_chip.sv
rtl/pulse_sync.sv
rtl/reset_sync.sv
rtl/sync2.sv
