// Serial register ring frame on ring_clk and the ring half of the word handshake.
module ring_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_sel,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        req_toggle,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  // FRAME STATE
  logic [4:0]  count;        // frame cycle modulo 32
  logic        header_done;
  logic        frame_write;
  logic [6:0]  frame_addr;
  logic [31:0] shift;
  logic        sending;      // read data on ring_out
  logic        read_want;
  logic        read_cont;    // the previous word of this frame was taken
  logic        ack_sync;
  logic        armed;        // ring_sel has been sampled low since rst_n

  logic sel;
  logic pending;
  logic header_end;
  logic word_end;
  logic read_load;
  logic read_take;
  logic read_next;
  logic issue_read;

  sync2 u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack_toggle),
    .q(ack_sync)
  );

  // FRAME GATE
  // A frame counts only once ring_sel has been sampled low after rst_n, so a
  // frame under way when the port leaves reset is ignored whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!ring_sel) begin
      armed <= 1'b1;
    end
  end

  assign sel = ring_sel && armed;

  // CYCLE DECODE
  assign pending = req_toggle ^ ack_sync;
  assign header_end = sel && !header_done && count == 5'd7;
  assign word_end = sel && header_done && frame_write && count == 5'd7;
  assign read_load = sel && header_done && !frame_write && count == 5'd15;
  // Read data is taken only behind the synchronised acknowledgement, so the
  // held word is never sampled while it may change. At the specified clocks
  // the answer is back two cycles before this point; a late one reads as 0.
  assign read_take = read_load && !pending;
  assign read_next = sel && header_done && !frame_write && count == 5'd16;
  assign issue_read = read_want && !pending;

  // FRAME AND SHIFT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      header_done <= 1'b0;
      frame_write <= 1'b0;
      frame_addr <= '0;
      shift <= '0;
      sending <= 1'b0;
      ring_out <= 1'b0;
    end else begin
      if (sel) begin
        count <= count + 5'd1;
      end else begin
        count <= '0;
      end

      if (header_end) begin
        header_done <= 1'b1;
        frame_write <= shift[6];
        frame_addr <= {shift[5:0], ring_in};
      end else if (!sel) begin
        header_done <= 1'b0;
      end

      if (read_take) begin
        shift <= {ack_rdata[30:0], ring_in};
      end else if (read_load) begin
        shift <= {31'd0, ring_in};
      end else if (sel) begin
        shift <= {shift[30:0], ring_in};
      end

      sending <= sel && (sending || read_load);
      ring_out <= sel && (read_load ? read_take && ack_rdata[31] : sending && shift[31]);
    end
  end

  // READ REQUESTS
  // Word w + 1 is fetched once the host has sampled the first bit of word w,
  // so a request that follows another in the same frame also tells the core
  // that the earlier word was taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_want <= 1'b0;
      read_cont <= 1'b0;
    end else if (header_end && !shift[6]) begin
      read_want <= 1'b1;
      read_cont <= 1'b0;
    end else if (read_next) begin
      read_want <= 1'b1;
      read_cont <= 1'b1;
    end else if (issue_read) begin
      read_want <= 1'b0;
    end
  end

  // HANDSHAKE REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (word_end) begin
      req_toggle <= ~req_toggle;
      req_write <= 1'b1;
      req_addr <= frame_addr;
      req_wdata <= {shift[30:0], ring_in};
    end else if (issue_read) begin
      req_toggle <= ~req_toggle;
      req_write <= 1'b0;
      req_addr <= frame_addr;
      req_wdata[0] <= read_cont;
    end
  end

endmodule
