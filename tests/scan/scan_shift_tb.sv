`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD = 50.0;   // shift clock, ns
  localparam real DRIVE = 10.0;    // scan_in after the rising edge
  localparam real STROBE = 45.0;   // scan_out before the next rising edge
  localparam int LEAD = 64;        // pattern bits beyond the longest chain

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  wire ring_out, irq, fault, echo_clk, echo_valid;
  wire [15:0] echo_data;

  epu_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_clk(1'b0),
    .adc_data(16'h0000),
    .chirp_trig(1'b0),
    .ring_clk(1'b0),
    .ring_sel(1'b0),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .irq(irq),
    .fault(fault),
    .echo_clk(echo_clk),
    .echo_data(echo_data),
    .echo_valid(echo_valid)
  );

  // PATTERN
  // A walking one, a walking zero, then 0011 repeated. Each chain starts the
  // repeat at its own phase, so two chains swapped or shorted show up.
  function automatic logic pattern_bit(int chain, int index);
    if (index < 8) return 1'b0;
    if (index == 8) return 1'b1;
    if (index < 16) return 1'b0;
    if (index < 24) return index != 20;
    return ((index + chain) % 4) >= 2;
  endfunction

  int shift_length [CHAINS];
  int pattern_length;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_bad [CHAINS];

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("shift_length%0d=%%d", chain);
      if (!$value$plusargs(name, shift_length[chain]) || shift_length[chain] < 1) begin
        $fatal(1, "scan shift: +shift_length%0d missing", chain);
      end
      longest = shift_length[chain] > longest ? shift_length[chain] : longest;
      first_bad[chain] = -1;
    end
    pattern_length = longest + LEAD;
  end

  // CLOCK
  always #(PERIOD / 2) core_clk = ~core_clk;

  // SHIFT
  // Cycle n starts at a rising edge. Bit n goes in at DRIVE, and at STROBE
  // each chain must show the bit that went in shift_length cycles before.
  initial begin
    int total;
    int failed;
    int index;
    failed = 0;
    @(posedge core_clk);
    total = pattern_length;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total = shift_length[chain] + pattern_length > total ? shift_length[chain] + pattern_length : total;
    end

    for (int cycle = 0; cycle < total; cycle++) begin
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_length ? pattern_bit(chain, cycle) : 1'b0;
      end
      #(STROBE - DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - shift_length[chain];
        if (index >= 0 && index < pattern_length) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, index)) begin
            if (mismatches[chain] < 4) begin
              $display("scan shift: chain %0d cycle %0d bit %0d: scan_out %b, expected %b",
                       chain, cycle, index, scan_out[chain], pattern_bit(chain, index));
            end
            if (first_bad[chain] < 0) first_bad[chain] = index;
            mismatches[chain]++;
          end
        end
      end
      @(posedge core_clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, shift length %0d, %0d bits checked, %0d mismatches",
               chain, shift_length[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] != pattern_length) failed++;
    end
    if (failed > 0) begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
