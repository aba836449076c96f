`timescale 1ns/1ps

module echo_monitor (
  input  logic echo_clk,
  input  logic [15:0] echo_data,
  input  logic echo_valid,
  input  logic rst_n
);

  localparam int BINS = 2048;
  localparam int SLOTS = 40;
  localparam int CURVE_WORDS = 1024;

  // SETTINGS
  realtime core_period = 10.0;

  // EXPECTED CURVES, one slot of 1,024 CURVE words per measurement
  logic [31:0] curves [0:SLOTS*CURVE_WORDS-1];
  int next_slot;          // curve of the next stream, -1 when none may start, -2 unchecked
  bit cut_allowed;        // a reset may end the running stream early
  bit checking;

  // CAPTURE
  logic [15:0] captured [0:BINS-1];
  int count;
  int slot;
  int streams_started;
  int streams_finished;
  int streams_cut;
  int words_checked;
  int errors;
  realtime last_rise;

  initial begin
    next_slot = -1;
    cut_allowed = 1'b0;
    checking = 1'b0;
    count = 0;
    slot = -1;
    streams_started = 0;
    streams_finished = 0;
    streams_cut = 0;
    words_checked = 0;
    errors = 0;
    last_rise = 0.0;
    for (int i = 0; i < SLOTS * CURVE_WORDS; i++) begin
      curves[i] = '0;
    end
    for (int i = 0; i < BINS; i++) begin
      captured[i] = '0;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns echo: %s", $realtime, message);
    end
  endtask

  task automatic load(input string path, input int first_slot, input int measurements);
    if (first_slot + measurements > SLOTS) begin
      fail($sformatf("%s: no room for %0d curves", path, measurements));
      return;
    end
    $readmemh(path, curves, first_slot * CURVE_WORDS,
              (first_slot + measurements) * CURVE_WORDS - 1);
  endtask

  function automatic logic [15:0] bin_of(input int curve_slot, input int bin);
    logic [31:0] word;

    word = curves[curve_slot * CURVE_WORDS + bin / 2];
    return bin[0] ? word[31:16] : word[15:0];
  endfunction

  // CAPTURE ON THE RISING EDGE
  always @(posedge echo_clk) begin
    if (checking && rst_n) begin
      if (echo_valid === 1'b1) begin
        if (count == 0) begin
          slot = next_slot;
          streams_started++;
          if (slot == -1) begin
            fail("echo stream started with none expected");
          end
        end
        if (count < BINS) begin
          captured[count] = echo_data;
          if (slot >= 0) begin
            words_checked++;
            if (echo_data !== bin_of(slot, count)) begin
              fail($sformatf("stream bin %0d is %h, expected %h", count, echo_data,
                             bin_of(slot, count)));
            end
          end
        end else if (count == BINS) begin
          fail("echo_valid high for more than 2048 cycles");
        end
        count++;
      end else if (echo_valid === 1'b0) begin
        if (count > 0) begin
          if (count < BINS) begin
            if (cut_allowed) begin
              streams_cut++;
            end else begin
              fail($sformatf("echo_valid high for %0d cycles, expected 2048", count));
            end
          end
          streams_finished++;
          count = 0;
        end
      end else begin
        fail("echo_valid unknown");
      end
    end else if (!rst_n && count > 0) begin
      if (!cut_allowed) begin
        fail("echo stream cut by rst_n");
      end
      streams_cut++;
      streams_finished++;
      count = 0;
    end
    last_rise = $realtime;
  end

  // OUTPUT TIMING
  // The host captures on the rising edge, so echo_data and echo_valid must
  // change after it and settle 9 ns before the next one.
  always @(echo_data or echo_valid) begin
    realtime delay;

    delay = $realtime - last_rise;
    if (checking && rst_n) begin
      if (delay <= 0.0 || delay > 2.0 * core_period - 9.0) begin
        fail($sformatf("echo output changed %0.2f ns after echo_clk", delay));
      end
    end
  end

  // CLOCK PERIOD
  realtime previous_rise;
  initial previous_rise = -1.0;

  always @(posedge echo_clk) begin
    if (checking && rst_n && previous_rise >= 0.0) begin
      if ($realtime - previous_rise > 2.0 * core_period + 0.01
          || $realtime - previous_rise < 2.0 * core_period - 0.01) begin
        fail($sformatf("echo_clk period %0.2f ns", $realtime - previous_rise));
      end
    end
    previous_rise = rst_n ? $realtime : -1.0;
  end

  always @(negedge rst_n) begin
    previous_rise = -1.0;
  end

endmodule
