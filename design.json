{
  "top": "epu_chip",
  "files": [
    "rtl/epu_pkg.sv",
    "rtl/acc_ram.sv",
    "rtl/accumulator.sv",
    "rtl/adc_capture.sv",
    "rtl/bank_ram.sv",
    "rtl/carry_save_product.sv",
    "rtl/clk_rst.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cordic_phase.sv",
    "rtl/echo_select.sv",
    "rtl/echo_stream.sv",
    "rtl/epu_chip.sv",
    "rtl/epu_core.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/log_power.sv",
    "rtl/peak_divider.sv",
    "rtl/phase_tracker.sv",
    "rtl/pulse_sync.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_bridge.sv",
    "rtl/ring_port.sv",
    "rtl/sample_fifo.sv",
    "rtl/sequencer.sv",
    "rtl/spectrum_post.sv",
    "rtl/sync2.sv",
    "rtl/table_arb.sv",
    "rtl/table_ram.sv",
    "rtl/window_load.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "adc_clk",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "epu_chip_tb",
    "files": [
      "tb/ring_host.sv",
      "tb/adc_source.sv",
      "tb/echo_monitor.sv",
      "tb/epu_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=avg64",
      "+test=counts",
      "+test=tables",
      "+test=modes",
      "+test=tracker",
      "+test=trig",
      "+test=resets",
      "+test=soft_resets",
      "+test=sweeps",
      "+test=cold +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epu_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/epu_chip.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_measurement_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
