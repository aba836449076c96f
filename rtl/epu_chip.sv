// Chip top: the pad ring around the EPU core.
module epu_chip (
  input  wire core_clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out,
  input  wire adc_clk,
  input  wire [15:0] adc_data,
  input  wire chirp_trig,
  input  wire ring_clk,
  input  wire ring_sel,
  input  wire ring_in,
  output wire ring_out,
  output wire irq,
  output wire fault,
  output wire echo_clk,
  output wire [15:0] echo_data,
  output wire echo_valid
);

  // CORE SIDE OF THE PADS
  logic core_clk_core;
  logic rst_n_core;
  logic test_mode_core;
  logic scan_en_core;
  logic [3:0] scan_in_core;
  logic [3:0] scan_out_core;
  logic adc_clk_core;
  logic [15:0] adc_data_core;
  logic chirp_trig_core;
  logic ring_clk_core;
  logic ring_sel_core;
  logic ring_in_core;
  logic ring_out_core;
  logic irq_core;
  logic fault_core;
  logic echo_clk_core;
  logic [15:0] echo_data_core;
  logic echo_valid_core;

  // INPUT PADS
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pad_scan_in
    sg13g2_IOPadIn u_pad (
      .pad(scan_in[bit_index]),
      .p2c(scan_in_core[bit_index])
    );
  end

  sg13g2_IOPadIn u_pad_adc_clk (
    .pad(adc_clk),
    .p2c(adc_clk_core)
  );

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_pad_adc_data
    sg13g2_IOPadIn u_pad (
      .pad(adc_data[bit_index]),
      .p2c(adc_data_core[bit_index])
    );
  end

  sg13g2_IOPadIn u_pad_chirp_trig (
    .pad(chirp_trig),
    .p2c(chirp_trig_core)
  );

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad(ring_clk),
    .p2c(ring_clk_core)
  );

  sg13g2_IOPadIn u_pad_ring_sel (
    .pad(ring_sel),
    .p2c(ring_sel_core)
  );

  sg13g2_IOPadIn u_pad_ring_in (
    .pad(ring_in),
    .p2c(ring_in_core)
  );

  // OUTPUT PADS
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pad_scan_out
    sg13g2_IOPadOut16mA u_pad (
      .pad(scan_out[bit_index]),
      .c2p(scan_out_core[bit_index])
    );
  end

  sg13g2_IOPadOut16mA u_pad_ring_out (
    .pad(ring_out),
    .c2p(ring_out_core)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(irq_core)
  );

  sg13g2_IOPadOut16mA u_pad_fault (
    .pad(fault),
    .c2p(fault_core)
  );

  sg13g2_IOPadOut16mA u_pad_echo_clk (
    .pad(echo_clk),
    .c2p(echo_clk_core)
  );

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_pad_echo_data
    sg13g2_IOPadOut16mA u_pad (
      .pad(echo_data[bit_index]),
      .c2p(echo_data_core[bit_index])
    );
  end

  sg13g2_IOPadOut16mA u_pad_echo_valid (
    .pad(echo_valid),
    .c2p(echo_valid_core)
  );

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();

  // CORE
  epu_core u_core (
    .core_clk(core_clk_core),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .scan_out(scan_out_core),
    .adc_clk(adc_clk_core),
    .adc_data(adc_data_core),
    .chirp_trig(chirp_trig_core),
    .ring_clk(ring_clk_core),
    .ring_sel(ring_sel_core),
    .ring_in(ring_in_core),
    .ring_out(ring_out_core),
    .irq(irq_core),
    .fault(fault_core),
    .echo_clk(echo_clk_core),
    .echo_data(echo_data_core),
    .echo_valid(echo_valid_core)
  );

endmodule
