// Clock muxes, echo clock divider and forwarding, clock gates and reset synchronisers.
module clk_rst (
  input  logic core_clk,
  input  logic adc_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_core,
  output logic clk_adc,
  output logic clk_ring,
  output logic clk_echo,
  output logic echo_clk_out,
  output logic div_phase,
  input  logic gate_pass_en,
  input  logic gate_acc_en,
  output logic clk_pass,
  output logic clk_acc,
  output logic rst_core_n,
  output logic rst_adc_n,
  output logic rst_ring_n,
  output logic rst_echo_n
);

  logic echo_div;

  assign clk_core = core_clk;

  // TEST MODE MUXES
  clock_mux u_adc_mux (
    .clk0(adc_clk),
    .clk1(core_clk),
    .select(test_mode),
    .clk(clk_adc)
  );

  clock_mux u_ring_mux (
    .clk0(ring_clk),
    .clk1(core_clk),
    .select(test_mode),
    .clk(clk_ring)
  );

  // ECHO CLOCK
  // The generated clock echo_div is defined on the output of u_echo_mux, not
  // on this register, whose own output the clock tree builder cannot take.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      echo_div <= 1'b0;
    end else begin
      echo_div <= ~echo_div;
    end
  end

  clock_mux u_echo_mux (
    .clk0(echo_div),
    .clk1(core_clk),
    .select(test_mode),
    .clk(clk_echo)
  );

  // div_phase is its own register, never the divider output, so no data
  // logic hangs on a clock net.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      div_phase <= 1'b1;
    end else begin
      div_phase <= echo_div;
    end
  end

  // The forwarded clock rises on the falling core edge half a period before
  // echo_div rises, which leads every data change at the pins by 5 ns. In
  // test mode its register takes the rising edge, so that the port meets
  // the tester's strobe against core_clk.
  logic core_clk_n;
  logic clk_forward;

  assign core_clk_n = ~core_clk;

  clock_mux u_forward_mux (
    .clk0(core_clk_n),
    .clk1(core_clk),
    .select(test_mode),
    .clk(clk_forward)
  );

  always_ff @(posedge clk_forward or negedge rst_core_n) begin
    if (!rst_core_n) begin
      echo_clk_out <= 1'b0;
    end else begin
      echo_clk_out <= ~echo_div;
    end
  end

  // CLOCK GATES
  clock_gate u_pass_gate (
    .clk(core_clk),
    .enable(gate_pass_en),
    .test_enable(scan_en),
    .gclk(clk_pass)
  );

  clock_gate u_acc_gate (
    .clk(core_clk),
    .enable(gate_acc_en),
    .test_enable(scan_en),
    .gclk(clk_acc)
  );

  // RESET SYNCHRONISERS
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_n)
  );

  reset_sync u_adc_reset (
    .clk(clk_adc),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_adc_n)
  );

  reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_ring_n)
  );

  reset_sync u_echo_reset (
    .clk(clk_echo),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_echo_n)
  );

endmodule
