// In-place 2,048-point radix-2 FFT over two bank pairs, in block floating point.
module fft_engine #(
  parameter int W = epu_pkg::FFT_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic         pt_we,
  input  logic [10:0]  pt_idx_a,
  input  logic [W-1:0] pt_re_a,
  input  logic [W-1:0] pt_im_a,
  input  logic [10:0]  pt_idx_b,
  input  logic [W-1:0] pt_re_b,
  input  logic [W-1:0] pt_im_b,

  input  logic         start,
  input  logic [1:0]   first_shift,
  output logic         done,
  output logic [4:0]   exponent,

  output logic         tw_rd_en,
  output logic [9:0]   tw_rd_addr,
  input  logic [31:0]  tw_rd_data,

  input  logic         pr_en,
  input  logic [10:0]  pr_idx,
  output logic [W-1:0] pr_re,
  output logic [W-1:0] pr_im
);

  localparam int LAST_PASS = 10;

  // Butterfly b of a pass with span 2^s takes points i and i + 2^s, where i
  // is b with a zero inserted at bit s. The two points always lie in opposite
  // banks, and parity(i) equals parity(b). The result holds the word address
  // for the even bank above the one for the odd bank, and span_mask has its
  // low s bits set.
  function automatic logic [19:0] pair_addresses(input logic [9:0] butterfly, input logic [9:0] span_mask);
    logic [9:0] addr_i;
    logic [9:0] addr_j;
    addr_i = (butterfly & ~span_mask) | ((butterfly & span_mask) >> 1);
    addr_j = addr_i | (span_mask & ~(span_mask >> 1));
    pair_addresses = (^butterfly) ? {addr_j, addr_i} : {addr_i, addr_j};
  endfunction

  // PASS STATE
  logic       running;
  logic       issuing;
  logic       advancing;
  logic       finishing;
  logic [3:0] pass_idx;           // pass number less one
  logic [9:0] read_b;
  logic [9:0] write_b;
  logic [4:1] pipe_valid;         // read request plus 1 to 4 cycles
  logic [1:0] shift;
  logic       big2_seen;
  logic       big3_seen;

  logic [9:0] span_mask;
  logic       src_pair;
  logic       write_now;
  logic       pass_end;
  logic       last_pass;

  assign span_mask = 10'h3ff >> pass_idx;
  assign src_pair = pass_idx[0];
  assign write_now = pipe_valid[4];
  assign pass_end = write_now && (&write_b);
  assign last_pass = pass_idx == 4'(LAST_PASS);

  // BUTTERFLY OUTPUTS AND THEIR RANGE
  logic [W-1:0] top_re;
  logic [W-1:0] top_im;
  logic [W-1:0] bottom_re;
  logic [W-1:0] bottom_im;
  logic         big2_now;
  logic         big3_now;
  logic [1:0]   next_shift;

  assign big2_now = (top_re[W-1] ^ top_re[W-2]) | (top_im[W-1] ^ top_im[W-2])
                  | (bottom_re[W-1] ^ bottom_re[W-2]) | (bottom_im[W-1] ^ bottom_im[W-2]);
  assign big3_now = (top_re[W-2] ^ top_re[W-3]) | (top_im[W-2] ^ top_im[W-3])
                  | (bottom_re[W-2] ^ bottom_re[W-3]) | (bottom_im[W-2] ^ bottom_im[W-3])
                  | big2_now;
  assign next_shift = big2_seen ? 2'd2 : {1'b0, big3_seen};

  // PASS CONTROL
  // A pass issues 1,024 reads. Its last write reaches the banks five cycles
  // after its last read, and the next pass issues its first read one cycle
  // after that, from the pair just written. The shift for the next pass is
  // taken while that write is at the banks, so the range flags hold every
  // output of the pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      issuing <= 1'b0;
      advancing <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      pass_idx <= '0;
      read_b <= '0;
      write_b <= '0;
      pipe_valid <= '0;
      big2_seen <= 1'b0;
      big3_seen <= 1'b0;
    end else if (clear) begin
      running <= 1'b0;
      issuing <= 1'b0;
      advancing <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      pass_idx <= '0;
      read_b <= '0;
      write_b <= '0;
      pipe_valid <= '0;
      big2_seen <= 1'b0;
      big3_seen <= 1'b0;
    end else begin
      advancing <= pass_end && !last_pass;
      finishing <= pass_end && last_pass;
      done <= finishing;
      pipe_valid <= {pipe_valid[3:1], tw_rd_en};

      if (start) begin
        running <= 1'b1;
        issuing <= 1'b1;
      end
      if (finishing) begin
        running <= 1'b0;
      end

      if (issuing) begin
        read_b <= read_b + 10'd1;
        if (&read_b) begin
          issuing <= 1'b0;
        end
      end

      if (write_now) begin
        write_b <= write_b + 10'd1;
        big2_seen <= big2_seen | big2_now;
        big3_seen <= big3_seen | big3_now;
      end
      if (advancing || finishing) begin
        big2_seen <= 1'b0;
        big3_seen <= 1'b0;
      end

      if (pass_end) begin
        if (last_pass) begin
          pass_idx <= '0;
        end else begin
          pass_idx <= pass_idx + 4'd1;
          issuing <= 1'b1;
        end
      end
    end
  end

  // BLOCK EXPONENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      exponent <= '0;
    end else if (start) begin
      shift <= first_shift;
      exponent <= {3'd0, first_shift};
    end else if (advancing) begin
      shift <= next_shift;
      exponent <= exponent + {3'd0, next_shift};
    end
  end

  // READ AND WRITE ADDRESSES
  logic [19:0] read_addr;
  logic [19:0] write_addr;
  logic [9:0]  twiddle_e;
  logic        load_parity;
  logic [19:0] load_addr;

  assign read_addr = pair_addresses(read_b, span_mask);
  assign write_addr = pair_addresses(write_b, span_mask);
  assign twiddle_e = read_b << pass_idx;        // TWID word 2e mod 1024, quadrant e[9]
  assign load_parity = ^pt_idx_a;
  assign load_addr = load_parity ? {pt_idx_b[10:1], pt_idx_a[10:1]} : {pt_idx_a[10:1], pt_idx_b[10:1]};

  // SRAM AND TWIDDLE REQUESTS
  // These registers drive macro pins, so rst_n clears the enables on the
  // clock edge like clear does, never asynchronously. Each pair is only read
  // or only written for a whole pass, so its write enable follows the pass
  // and counts only together with its macro enable. A read of pair 1 for
  // spectrum_post enables both banks, and the delayed parity picks the word.
  logic [1:0]       pair_men;
  logic [1:0]       pair_wen;
  logic [1:0][9:0]  addr_even;
  logic [1:0][9:0]  addr_odd;
  logic [W-1:0]     wdata_even_re;
  logic [W-1:0]     wdata_even_im;
  logic [W-1:0]     wdata_odd_re;
  logic [W-1:0]     wdata_odd_im;
  logic             write_parity;

  assign write_parity = ^write_b;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pair_men <= '0;
      tw_rd_en <= 1'b0;
    end else begin
      pair_men[0] <= running ? (src_pair ? write_now : issuing) : pt_we;
      pair_men[1] <= running ? (src_pair ? issuing : write_now) : pr_en;
      tw_rd_en <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    pair_wen[0] <= !running || src_pair;
    pair_wen[1] <= running && !src_pair;
    if (running) begin
      {addr_even[0], addr_odd[0]} <= src_pair ? write_addr : read_addr;
      {addr_even[1], addr_odd[1]} <= src_pair ? read_addr : write_addr;
      wdata_even_re <= write_parity ? bottom_re : top_re;
      wdata_even_im <= write_parity ? bottom_im : top_im;
      wdata_odd_re <= write_parity ? top_re : bottom_re;
      wdata_odd_im <= write_parity ? top_im : bottom_im;
    end else begin
      {addr_even[0], addr_odd[0]} <= load_addr;
      addr_even[1] <= pr_idx[10:1];
      addr_odd[1] <= pr_idx[10:1];
      wdata_even_re <= load_parity ? pt_re_b : pt_re_a;
      wdata_even_im <= load_parity ? pt_im_b : pt_im_a;
      wdata_odd_re <= load_parity ? pt_re_a : pt_re_b;
      wdata_odd_im <= load_parity ? pt_im_a : pt_im_b;
    end
    tw_rd_addr <= {twiddle_e[8:0], 1'b0};
  end

  // CHECKS
  // Load writes one point to each bank of pair 0 in every cycle.
  always_ff @(posedge clk) begin
    if (rst_n && pt_we) begin
      assert (^pt_idx_a != ^pt_idx_b);
    end
  end

  // BANKS
  logic [63:0]      word_even;
  logic [63:0]      word_odd;
  logic [3:0][63:0] bank_rdata;

  assign word_even = {{(32-W){wdata_even_im[W-1]}}, wdata_even_im, {(32-W){wdata_even_re[W-1]}}, wdata_even_re};
  assign word_odd = {{(32-W){wdata_odd_im[W-1]}}, wdata_odd_im, {(32-W){wdata_odd_re[W-1]}}, wdata_odd_re};

  bank_ram u_bank0 (
    .clk(clk),
    .men(pair_men[0]),
    .wen(pair_wen[0]),
    .addr(addr_even[0]),
    .wdata(word_even),
    .rdata(bank_rdata[0])
  );

  bank_ram u_bank1 (
    .clk(clk),
    .men(pair_men[0]),
    .wen(pair_wen[0]),
    .addr(addr_odd[0]),
    .wdata(word_odd),
    .rdata(bank_rdata[1])
  );

  bank_ram u_bank2 (
    .clk(clk),
    .men(pair_men[1]),
    .wen(pair_wen[1]),
    .addr(addr_even[1]),
    .wdata(word_even),
    .rdata(bank_rdata[2])
  );

  bank_ram u_bank3 (
    .clk(clk),
    .men(pair_men[1]),
    .wen(pair_wen[1]),
    .addr(addr_odd[1]),
    .wdata(word_odd),
    .rdata(bank_rdata[3])
  );

  // READ DATA ALIGNMENT
  // The request parity and the twiddle quadrant follow the request to the
  // cycle its data arrives. Reads of pair 1 by spectrum_post use the same
  // chain, so pr_re and pr_im come straight from the bank registers.
  logic       read_parity;
  logic [3:1] parity_delay;
  logic [3:1] quadrant_delay;

  assign read_parity = running ? ^read_b : ^pr_idx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_delay <= '0;
      quadrant_delay <= '0;
    end else begin
      parity_delay <= {parity_delay[2:1], read_parity};
      quadrant_delay <= {quadrant_delay[2:1], twiddle_e[9]};
    end
  end

  logic [63:0] pair0_a;
  logic [63:0] pair0_b;
  logic [63:0] pair1_a;
  logic [63:0] pair1_b;
  logic [63:0] point_a;
  logic [63:0] point_b;

  assign pair0_a = parity_delay[3] ? bank_rdata[1] : bank_rdata[0];
  assign pair0_b = parity_delay[3] ? bank_rdata[0] : bank_rdata[1];
  assign pair1_a = parity_delay[3] ? bank_rdata[3] : bank_rdata[2];
  assign pair1_b = parity_delay[3] ? bank_rdata[2] : bank_rdata[3];
  assign point_a = src_pair ? pair1_a : pair0_a;
  assign point_b = src_pair ? pair1_b : pair0_b;

  assign pr_re = pair1_a[W-1:0];
  assign pr_im = pair1_a[32+W-1:32];

  // BUTTERFLY
  fft_butterfly #(
    .W(W)
  ) u_butterfly (
    .clk(clk),
    .rst_n(rst_n),
    .shift(shift),
    .a_re(point_a[W-1:0]),
    .a_im(point_a[32+W-1:32]),
    .b_re(point_b[W-1:0]),
    .b_im(point_b[32+W-1:32]),
    .twiddle(tw_rd_data),
    .quadrant(quadrant_delay[3]),
    .top_re(top_re),
    .top_im(top_im),
    .bottom_re(bottom_re),
    .bottom_im(bottom_im)
  );

endmodule
