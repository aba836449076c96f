`timescale 1ns/1ps

module ring_host (
  input  logic ring_clk,
  input  logic rst_n,
  output logic ring_sel,
  output logic ring_in,
  input  logic ring_out
);

  typedef struct packed {
    logic select;
    logic data;
    logic capture;      // ring_out at this edge is a read data bit
    logic may_be_high;  // ring_out at this edge may be high
    logic last;         // last cycle of a frame
  } ring_cycle_t;

  localparam int WORDS = 1024;

  // SETTINGS
  realtime drive_delay = 4.0;  // ring_sel and ring_in may arrive 0 to 18 ns after the edge
  int gap_cycles = 2;

  // STATE
  ring_cycle_t schedule[$];
  ring_cycle_t current;
  logic [31:0] words [0:WORDS-1];
  logic [31:0] shift;
  int shift_bits;
  int captured_words;
  int frames_queued;
  int frames_done;
  int errors;
  bit checking;
  bit busy;
  realtime edge_time;     // latest rising edge

  // time of each captured bit 31, for reads that race a rewrite
  realtime word_time [0:WORDS-1];

  logic out_falling;
  logic reset_falling;

  initial begin
    ring_sel = 1'b0;
    ring_in = 1'b0;
    current = '0;
    shift = '0;
    shift_bits = 0;
    captured_words = 0;
    frames_queued = 0;
    frames_done = 0;
    errors = 0;
    checking = 1'b0;
    busy = 1'b0;
    edge_time = 0.0;
    out_falling = 1'b0;
    reset_falling = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      words[i] = '0;
      word_time[i] = 0.0;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns ring: %s", $realtime, message);
    end
  endtask

  // CYCLE ENGINE
  // ring_out is taken at the rising edge, before the design's registers
  // update there, and must already have had that value at the falling edge.
  always @(negedge ring_clk) begin
    out_falling = ring_out;
    reset_falling = rst_n;
  end

  always @(posedge ring_clk) begin
    logic sampled;
    logic in_reset;

    sampled = ring_out;
    in_reset = !rst_n || !reset_falling;
    edge_time = $realtime;

    if (checking) begin
      if (in_reset && sampled !== 1'b0) begin
        fail("ring_out high while rst_n is low");
      end else if (!current.may_be_high && sampled !== 1'b0) begin
        fail("ring_out high outside read data");
      end else if (!in_reset && sampled !== out_falling) begin
        fail("ring_out changed after the falling edge");
      end
    end

    if (current.capture) begin
      shift = {shift[30:0], sampled};
      if (shift_bits == 0 && captured_words < WORDS) begin
        word_time[captured_words] = $realtime;
      end
      shift_bits++;
      if (shift_bits == 32) begin
        if (captured_words < WORDS) begin
          words[captured_words] = shift;
        end
        captured_words++;
        shift_bits = 0;
      end
    end

    if (current.last) begin
      frames_done++;
    end

    #(drive_delay);
    if (schedule.size() > 0) begin
      current = schedule.pop_front();
    end else begin
      current = '0;
    end
    ring_sel = current.select;
    ring_in = current.select ? current.data : 1'($urandom);
  end

  // FRAME BUILDING
  function automatic void push(input logic select, input logic data, input logic capture,
                               input logic may_be_high, input logic last);
    ring_cycle_t cycle;

    cycle.select = select;
    cycle.data = data;
    cycle.capture = capture;
    cycle.may_be_high = may_be_high;
    cycle.last = last;
    schedule.push_back(cycle);
  endfunction

  // FRAME SERVER
  // One process builds every frame, so callers share one copy of this code.
  bit request_write;
  logic [6:0] request_address;
  int request_count;
  int request_stop;
  int requests;
  int served;

  initial begin
    requests = 0;
    served = 0;
    forever begin
      wait (requests != served);
      build_frame();
      served++;
    end
  end

  task automatic build_frame();
    logic [7:0] header;
    int cycles;
    int cycle;
    int ticket;
    bit in_data;

    header = {request_write, request_address};
    cycles = request_write ? 8 + 32 * request_count : 16 + 32 * request_count;
    if (request_stop >= 0 && request_stop < cycles) begin
      cycles = request_stop;
    end

    cycle = 0;
    for (int i = 7; i >= 0 && cycle < cycles; i--) begin
      push(1'b1, header[i], 1'b0, 1'b0, 1'b0);
      cycle++;
    end
    if (request_write) begin
      for (int w = 0; w < request_count && cycle < cycles; w++) begin
        for (int j = 31; j >= 0 && cycle < cycles; j--) begin
          push(1'b1, words[w][j], 1'b0, 1'b0, 1'b0);
          cycle++;
        end
      end
    end else begin
      while (cycle < 16 && cycle < cycles) begin
        push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
        cycle++;
      end
      while (cycle < cycles) begin
        push(1'b1, 1'b0, 1'b1, 1'b1, 1'b0);
        cycle++;
      end
    end

    // The edge that sees ring_sel low may still carry the bit driven after the
    // previous edge, so a read frame allows ring_out high there.
    in_data = !request_write && cycles > 16;
    push(1'b0, 1'b0, 1'b0, in_data, 1'b0);
    for (int i = 1; i < gap_cycles - 1; i++) begin
      push(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    end
    push(1'b0, 1'b0, 1'b0, 1'b0, 1'b1);

    captured_words = 0;
    shift_bits = 0;
    frames_queued++;
    ticket = frames_queued;
    wait (frames_done >= ticket);
  endtask

  // A frame of count words; stop_cycle >= 0 drops ring_sel at that cycle.
  task automatic frame(input bit write, input logic [6:0] address, input int count,
                       input int stop_cycle);
    if (busy) begin
      fail("frame started while another is in progress");
    end
    busy = 1'b1;
    request_write = write;
    request_address = address;
    request_count = count;
    request_stop = stop_cycle;
    requests++;
    wait (served == requests);
    busy = 1'b0;
  endtask

  // ACCESSES
  task automatic write(input logic [6:0] address, input logic [31:0] value);
    words[0] = value;
    frame(1'b1, address, 1, -1);
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] value);
    frame(1'b0, address, 1, -1);
    value = words[0];
  endtask

  // words[0:count-1] hold the data
  task automatic burst_write(input logic [6:0] address, input int count);
    frame(1'b1, address, count, -1);
  endtask

  // the data lands in words[0:count-1]
  task automatic burst_read(input logic [6:0] address, input int count);
    frame(1'b0, address, count, -1);
    if (captured_words != count) begin
      fail($sformatf("read of %0d words captured %0d", count, captured_words));
    end
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

endmodule
