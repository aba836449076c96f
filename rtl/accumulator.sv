// Chirp accumulator: adds the chirps of a measurement into the four ACC banks.
module accumulator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             abort,
  input  logic             enable,
  input  logic [5:0]       chirps_m1,
  input  logic             fifo_valid,
  input  logic [16:0]      fifo_data,
  output logic             fifo_pop,
  output logic             meas_start,
  output logic             meas_done,
  output logic             meas_busy,
  input  logic             load_started,
  input  logic             ld_rd_en,
  input  logic [3:0][9:0]  ld_rd_addr,
  output logic [3:0][31:0] ld_rd_data
);

  // WORD DECODE
  // A start-of-chirp word while a chirp is still open means samples were
  // lost, so that word begins a new measurement, which writes.
  logic        in_meas;
  logic        in_chirp;
  logic        hold;
  logic [11:0] sample_index;
  logic [5:0]  chirp_index;
  logic [5:0]  chirps_last;

  logic        word_sof;
  logic        take_sof;
  logic        new_meas;
  logic        drop_meas;
  logic        use_word;
  logic [11:0] word_index;
  logic        chirp_end;
  logic        meas_end;

  assign fifo_pop = fifo_valid & ~hold;
  assign word_sof = fifo_data[16];
  assign take_sof = fifo_pop & word_sof;
  assign new_meas = take_sof & enable & (~in_meas | in_chirp);
  assign drop_meas = take_sof & ~enable;
  assign use_word = fifo_pop & (word_sof ? enable : in_chirp);
  assign word_index = word_sof ? 12'd0 : sample_index;
  assign chirp_end = use_word & (&word_index);
  assign meas_end = chirp_end & (chirp_index == chirps_last);

  // MEASUREMENT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_meas <= 1'b0;
      in_chirp <= 1'b0;
      sample_index <= '0;
      chirp_index <= '0;
      chirps_last <= '0;
    end else if (clear | abort) begin
      in_meas <= 1'b0;
      in_chirp <= 1'b0;
    end else begin
      if (new_meas) begin
        in_meas <= 1'b1;
        chirp_index <= '0;
        chirps_last <= chirps_m1;
      end else if (drop_meas | meas_end) begin
        in_meas <= 1'b0;
      end else if (chirp_end) begin
        chirp_index <= chirp_index + 6'd1;
      end

      if (take_sof) begin
        in_chirp <= enable;
      end else if (chirp_end) begin
        in_chirp <= 1'b0;
      end

      if (use_word) begin
        sample_index <= word_index + 12'd1;
      end
    end
  end

  // LOAD INTERLOCK
  // After the last word no word is taken until Load has issued its first
  // read, because the next chirp would otherwise rewrite address 0 first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (clear) begin
      hold <= 1'b0;
    end else if (meas_end) begin
      hold <= 1'b1;
    end else if (load_started) begin
      hold <= 1'b0;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_start <= 1'b0;
      meas_busy <= 1'b0;
    end else if (clear | abort) begin
      meas_start <= 1'b0;
      meas_busy <= 1'b0;
    end else begin
      meas_start <= new_meas;
      if (new_meas) begin
        meas_busy <= 1'b1;
      end else if (drop_meas | meas_done) begin
        meas_busy <= 1'b0;
      end
    end
  end

  // READ-ADD-WRITE PIPELINE
  // Every word takes four cycles, also in the first chirp, so writes keep
  // the order of the words.
  logic [3:0]  bank_1;
  logic [3:0]  bank_2;
  logic [3:0]  bank_3;
  logic        add_1;
  logic        add_2;
  logic        add_3;
  logic        last_1;
  logic        last_2;
  logic        last_3;
  logic [9:0]  addr_1;
  logic [9:0]  addr_2;
  logic [9:0]  addr_3;
  logic [15:0] sample_1;
  logic [15:0] sample_2;
  logic [15:0] sample_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_1 <= '0;
      bank_2 <= '0;
      bank_3 <= '0;
      last_1 <= 1'b0;
      last_2 <= 1'b0;
      last_3 <= 1'b0;
    end else if (clear) begin
      bank_1 <= '0;
      bank_2 <= '0;
      bank_3 <= '0;
      last_1 <= 1'b0;
      last_2 <= 1'b0;
      last_3 <= 1'b0;
    end else begin
      bank_1 <= use_word ? 4'd1 << word_index[1:0] : 4'd0;
      bank_2 <= bank_1;
      bank_3 <= bank_2;
      last_1 <= meas_end;
      last_2 <= last_1;
      last_3 <= last_2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_1 <= 1'b0;
      add_2 <= 1'b0;
      add_3 <= 1'b0;
      addr_1 <= '0;
      addr_2 <= '0;
      addr_3 <= '0;
      sample_1 <= '0;
      sample_2 <= '0;
      sample_3 <= '0;
    end else begin
      add_1 <= ~new_meas & (chirp_index != 6'd0);
      add_2 <= add_1;
      add_3 <= add_2;
      addr_1 <= word_index[11:2];
      addr_2 <= addr_1;
      addr_3 <= addr_2;
      sample_1 <= fifo_data[15:0];
      sample_2 <= sample_1;
      sample_3 <= sample_2;
    end
  end

  // SUM
  // Sums of up to 64 chirps fit 22 bits, and the word is stored
  // sign-extended to 32.
  logic [3:0][31:0] rd_data;
  logic [21:0]      prior;
  logic [21:0]      sum;

  always_comb begin
    prior = '0;
    for (int b = 0; b < 4; b++) begin
      if (bank_3[b] & add_3) begin
        prior = prior | rd_data[b][21:0];
      end
    end
  end

  assign sum = prior + {{6{sample_3[15]}}, sample_3};

  logic [3:0]  wr_en;
  logic [9:0]  wr_addr;
  logic [21:0] wr_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
      meas_done <= 1'b0;
    end else if (clear) begin
      wr_en <= '0;
      meas_done <= 1'b0;
    end else begin
      wr_en <= bank_3;
      meas_done <= last_3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
      wr_sum <= '0;
    end else begin
      wr_addr <= addr_3;
      wr_sum <= sum;
    end
  end

  // BANKS
  // Port A serves Load's reads and the accumulator's own; they never meet,
  // because only the first chirp of a measurement runs during Load and it
  // only writes.
  logic [3:0]       rd_en;
  logic [3:0][9:0]  rd_addr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rd_en[b] = ld_rd_en | (bank_1[b] & add_1);
      rd_addr[b] = ld_rd_en ? ld_rd_addr[b] : addr_1;
    end
  end

  acc_ram u_acc0 (
    .clk(clk),
    .rd_en(rd_en[0]),
    .rd_addr(rd_addr[0]),
    .rd_data(rd_data[0]),
    .wr_en(wr_en[0]),
    .wr_addr(wr_addr),
    .wr_data({{10{wr_sum[21]}}, wr_sum})
  );

  acc_ram u_acc1 (
    .clk(clk),
    .rd_en(rd_en[1]),
    .rd_addr(rd_addr[1]),
    .rd_data(rd_data[1]),
    .wr_en(wr_en[1]),
    .wr_addr(wr_addr),
    .wr_data({{10{wr_sum[21]}}, wr_sum})
  );

  acc_ram u_acc2 (
    .clk(clk),
    .rd_en(rd_en[2]),
    .rd_addr(rd_addr[2]),
    .rd_data(rd_data[2]),
    .wr_en(wr_en[2]),
    .wr_addr(wr_addr),
    .wr_data({{10{wr_sum[21]}}, wr_sum})
  );

  acc_ram u_acc3 (
    .clk(clk),
    .rd_en(rd_en[3]),
    .rd_addr(rd_addr[3]),
    .rd_data(rd_data[3]),
    .wr_en(wr_en[3]),
    .wr_addr(wr_addr),
    .wr_data({{10{wr_sum[21]}}, wr_sum})
  );

  assign ld_rd_data = rd_data;

endmodule
