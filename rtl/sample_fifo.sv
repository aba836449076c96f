// Eight-word Gray-pointer sample FIFO from adc_clk to core_clk with a soft-reset handshake.
module sample_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        clear_req,
  output logic        wr_clear,
  input  logic        wr_en,
  input  logic [16:0] wr_data,
  output logic        wr_full,
  output logic        rd_valid,
  output logic [16:0] rd_data,
  input  logic        rd_pop,
  input  logic        wr_trig_early,
  input  logic        wr_fifo_ovf,
  output logic        rd_trig_early,
  output logic        rd_fifo_ovf
);

  localparam int DEPTH = 8;

  // SOFT RESET HANDSHAKE
  // The request is held until the write half has acknowledged it, and the
  // read half stays in reset until the acknowledge has dropped again. Both
  // pointers therefore restart from zero before the read half looks at the
  // write pointer, which a Gray crossing needs.
  logic clear_hold;
  logic clear_ack;
  logic rd_clear;

  sync2 u_clear_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(clear_hold),
    .q(wr_clear)
  );

  sync2 u_ack_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_clear),
    .q(clear_ack)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      clear_hold <= 1'b0;
    end else begin
      clear_hold <= clear_req | (clear_hold & ~clear_ack);
    end
  end

  assign rd_clear = clear_req | clear_hold | clear_ack;

  // STORAGE
  logic [16:0] mem [DEPTH];
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic        wr_take;

  assign wr_take = wr_en & ~wr_full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        mem[i] <= '0;
      end
    end else if (wr_take) begin
      mem[wr_bin[2:0]] <= wr_data;
    end
  end

  // WRITE POINTER
  logic [3:0] rd_gray_wr;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray_next;

  for (genvar i = 0; i < 4; i++) begin : g_rd_gray_sync
    sync2 u_sync (
      .clk(wr_clk),
      .rst_n(wr_rst_n),
      .d(rd_gray[i]),
      .q(rd_gray_wr[i])
    );
  end

  assign wr_bin_next = wr_bin + {3'd0, wr_take};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= wr_gray_next == {~rd_gray_wr[3:2], rd_gray_wr[1:0]};
    end
  end

  // READ POINTER
  logic [3:0] wr_gray_rd;
  logic [3:0] rd_bin_next;
  logic [3:0] rd_gray_next;
  logic       rd_empty;
  logic       rd_take;

  for (genvar i = 0; i < 4; i++) begin : g_wr_gray_sync
    sync2 u_sync (
      .clk(rd_clk),
      .rst_n(rd_rst_n),
      .d(wr_gray[i]),
      .q(wr_gray_rd[i])
    );
  end

  assign rd_take = ~rd_empty & (~rd_valid | rd_pop);
  assign rd_bin_next = rd_bin + {3'd0, rd_take};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      rd_empty <= rd_gray_next == wr_gray_rd;
    end
  end

  // HEAD REGISTER
  // The word under the read pointer has been stable for two core cycles
  // when the synchronised write pointer shows it, so it is taken directly.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else if (rd_clear) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_take | (rd_valid & ~rd_pop);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_data <= '0;
    end else if (rd_take) begin
      rd_data <= mem[rd_bin[2:0]];
    end
  end

  // STATUS PULSES
  pulse_sync u_trig_early_sync (
    .src_clk(wr_clk),
    .src_rst_n(wr_rst_n),
    .src_pulse(wr_trig_early),
    .dst_clk(rd_clk),
    .dst_rst_n(rd_rst_n),
    .dst_pulse(rd_trig_early)
  );

  pulse_sync u_fifo_ovf_sync (
    .src_clk(wr_clk),
    .src_rst_n(wr_rst_n),
    .src_pulse(wr_fifo_ovf),
    .dst_clk(rd_clk),
    .dst_rst_n(rd_rst_n),
    .dst_pulse(rd_fifo_ovf)
  );

endmodule
