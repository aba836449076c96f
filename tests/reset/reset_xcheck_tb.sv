`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real ADC_PERIOD = 50.0;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_LENGTH = 200.0;  // shortest rst_n pulse
  localparam real RUN_LENGTH = 5000.0;   // after the release

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic released = 1'b0;

  wire [3:0] scan_out;
  wire ring_out, irq, fault, echo_clk, echo_valid;
  wire [15:0] echo_data;

  epu_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .adc_clk(adc_clk),
    .adc_data(16'h0000),
    .chirp_trig(1'b0),
    .ring_clk(ring_clk),
    .ring_sel(1'b0),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .irq(irq),
    .fault(fault),
    .echo_clk(echo_clk),
    .echo_data(echo_data),
    .echo_valid(echo_valid)
  );

  // CLOCKS
  // The three pad clocks run from time zero with unrelated phases.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial #3.1 forever #(ADC_PERIOD / 2) adc_clk = ~adc_clk;
  initial #7.7 forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // CONTROL OUTPUTS
  wire [8:0] controls = {scan_out, echo_valid, echo_clk, ring_out, fault, irq};
  string control_names [9] = '{"irq", "fault", "ring_out", "echo_clk", "echo_valid",
                               "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"};
  int unknown_count [9];
  realtime first_unknown [9];
  int echo_valid_count;

  task automatic judge(string when);
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if ($isunknown(controls[bit_index])) begin
        if (unknown_count[bit_index] == 0) begin
          first_unknown[bit_index] = $realtime;
          $display("reset xcheck: %s is %b at %0.1f ns (%s)",
                   control_names[bit_index], controls[bit_index], $realtime, when);
        end
        unknown_count[bit_index]++;
      end
    end
    if (echo_valid === 1'b1) begin
      if (echo_valid_count == 0) $display("reset xcheck: echo_valid is 1 at %0.1f ns", $realtime);
      echo_valid_count++;
    end
  endtask

  // Every change of a control output after the release is judged, and so
  // is every falling core_clk edge, which catches outputs that stay X.
  always @(controls) if (released) judge("change");
  always @(negedge core_clk) if (released) judge("clock");

  // rst_n starts unknown like everything else and falls at time zero, which
  // the asynchronous resets of the RTL need as an edge.
  initial begin
    int failed;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    released = 1'b1;
    judge("release");
    #(RUN_LENGTH);

    failed = 0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (unknown_count[bit_index] > 0) begin
        $display("reset xcheck: %s unknown %0d times, first at %0.1f ns",
                 control_names[bit_index], unknown_count[bit_index], first_unknown[bit_index]);
        failed++;
      end
    end
    if (echo_valid_count > 0) failed++;
    $display("reset xcheck: echo_data is %b at the end", echo_data);
    if (failed > 0) begin
      $error("reset xcheck: FAIL, %0d outputs unknown or echo_valid set", failed);
    end else begin
      $display("reset xcheck: PASS, 9 control outputs known from %0.1f ns to %0.1f ns",
               RESET_LENGTH, $realtime);
    end
    $finish;
  end

endmodule
