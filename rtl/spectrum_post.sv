// Split step, log magnitude and false-echo map of the 2,048 spectrum bins.
module spectrum_post #(
  parameter int W = epu_pkg::FFT_WIDTH
) (
  input  logic clk,
  // rst_n also clears the table-pin registers, synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic clear,
  input  logic start,
  output logic done,
  input  logic [4:0] exponent,
  input  logic [5:0] chirps_m1,
  input  logic map_en,
  output logic pr_en,
  output logic [10:0] pr_idx,
  input  logic [W-1:0] pr_re,
  input  logic [W-1:0] pr_im,
  output logic tw_rd_en,
  output logic [9:0] tw_rd_addr,
  input  logic [31:0] tw_rd_data,
  output logic map_rd_en,
  output logic [9:0] map_rd_addr,
  input  logic [31:0] map_rd_data,
  output logic curve_we,
  output logic [9:0] curve_addr,
  output logic [31:0] curve_wdata,
  output logic bin_valid,
  output logic [10:0] bin_k,
  output logic [15:0] bin_l,
  output logic [15:0] bin_m,
  output logic [W:0] bin_re,
  output logic [W:0] bin_im
);

  localparam int LO = (W + 2) / 2;  // low half of a split operand
  localparam int SUM = W + 18;  // twiddle sum, Fe scaled by 2^16 plus two products
  localparam int POWER = 2 * W + 2;
  localparam logic signed [15:0] LOG_BIAS = 16'(512 * (W - 22));

  // Each bin takes two cycles. marker[d] is high in the first cycle of a bin
  // at stage d, counted from the cycle that presents the read of Z[k].
  logic [12:0] marker;

  // FFT READ
  logic issuing;
  logic [11:0] count;
  logic [10:0] read_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      count <= '0;
    end else if (clear) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      count <= '0;
    end else if (issuing) begin
      count <= count + 12'd1;
      if (&count) begin
        issuing <= 1'b0;
      end
    end
  end

  // The second read of a bin fetches its partner k' = (2048 - k) mod 2048.
  always_comb begin
    read_bin = count[11:1];
    if (count[0]) begin
      read_bin = 11'd0 - count[11:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr_en <= 1'b0;
      marker <= '0;
    end else if (clear) begin
      pr_en <= 1'b0;
      marker <= '0;
    end else begin
      pr_en <= issuing;
      marker <= {marker[11:0], issuing & ~count[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr_idx <= '0;
    end else begin
      for (int i = 0; i < 11; i++) begin
        pr_idx[i] <= read_bin[10 - i];
      end
    end
  end

  // TWIDDLE READ
  logic twiddle_q;
  logic twiddle_q_read;

  // Registers on table pins take rst_n and clear synchronously, so that no
  // reset lands inside a macro setup window.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tw_rd_en <= 1'b0;
      tw_rd_addr <= '0;
    end else begin
      tw_rd_en <= marker[1];
      if (marker[0]) begin
        tw_rd_addr <= count[10:1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_q <= 1'b0;
      twiddle_q_read <= 1'b0;
    end else begin
      if (marker[0]) begin
        twiddle_q <= count[11];
      end
      if (marker[2]) begin
        twiddle_q_read <= twiddle_q;
      end
    end
  end

  // SPLIT INPUTS
  // The FFT port and the table port both deliver their data from registers,
  // so they feed the adders and the coefficient negation directly.
  logic signed [W-1:0] z_re;
  logic signed [W-1:0] z_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_re <= '0;
      z_im <= '0;
    end else begin
      z_re <= pr_re;
      z_im <= pr_im;
    end
  end

  // EVEN AND ODD PARTS
  logic signed [W:0] even_re;
  logic signed [W:0] even_im;
  logic signed [W:0] odd_re;
  logic signed [W:0] odd_im;
  logic signed [16:0] coef_c;
  logic signed [16:0] coef_neg_c;
  logic signed [16:0] coef_neg_s;
  logic signed [16:0] twiddle_cos;
  logic signed [16:0] twiddle_sin;

  assign twiddle_cos = {1'b0, tw_rd_data[15:0]};
  assign twiddle_sin = {1'b0, tw_rd_data[31:16]};

  // z holds Z[k] and the FFT port delivers Z[k'] in stage 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_re <= '0;
      even_im <= '0;
      odd_re <= '0;
      odd_im <= '0;
      coef_c <= '0;
      coef_neg_c <= '0;
      coef_neg_s <= '0;
    end else if (marker[4]) begin
      even_re <= z_re + $signed(pr_re);
      even_im <= z_im - $signed(pr_im);
      odd_re <= z_re - $signed(pr_re);
      odd_im <= z_im + $signed(pr_im);
      if (twiddle_q_read) begin
        coef_c <= -twiddle_sin;
        coef_neg_c <= twiddle_sin;
        coef_neg_s <= -twiddle_cos;
      end else begin
        coef_c <= twiddle_cos;
        coef_neg_c <= -twiddle_cos;
        coef_neg_s <= -twiddle_sin;
      end
    end
  end

  // TWIDDLE PRODUCTS
  // The first cycle forms c * Fo.im - s * Fo.re for X.re. The second forms
  // the negated product -(c * Fo.re + s * Fo.im), because X.im subtracts t.im.
  logic signed [16:0] mult_a_coef;
  logic signed [W:0] mult_a_data;
  logic signed [W:0] mult_b_data;
  logic signed [W-LO+17:0] prod_a_hi;
  logic signed [LO+17:0] prod_a_lo;
  logic signed [W-LO+17:0] prod_b_hi;
  logic signed [LO+17:0] prod_b_lo;
  logic signed [W:0] even_part;

  assign mult_a_coef = marker[5] ? coef_c : coef_neg_c;
  assign mult_a_data = marker[5] ? odd_im : odd_re;
  assign mult_b_data = marker[5] ? odd_re : odd_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_a_hi <= '0;
      prod_a_lo <= '0;
      prod_b_hi <= '0;
      prod_b_lo <= '0;
      even_part <= '0;
    end else begin
      prod_a_hi <= mult_a_coef * $signed(mult_a_data[W:LO]);
      prod_a_lo <= mult_a_coef * $signed({1'b0, mult_a_data[LO-1:0]});
      prod_b_hi <= coef_neg_s * $signed(mult_b_data[W:LO]);
      prod_b_lo <= coef_neg_s * $signed({1'b0, mult_b_data[LO-1:0]});
      even_part <= marker[5] ? even_re : even_im;
    end
  end

  // SPLIT SUM
  // X = (Fe * 2^16 + product) >>> 17 folds both shifts into one floor. The
  // ones below Fe.im turn the floor of the negated product into a ceiling.
  logic signed [SUM-1:0] split_sum;
  logic signed [W:0] split_x;

  always_comb begin
    split_sum = SUM'($signed({even_part, marker[6] ? 16'h0000 : 16'hffff}));
    split_sum = split_sum + (SUM'(prod_a_hi) <<< LO) + SUM'(prod_a_lo);
    split_sum = split_sum + (SUM'(prod_b_hi) <<< LO) + SUM'(prod_b_lo);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_x <= '0;
    end else begin
      split_x <= split_sum[W+17:17];
    end
  end

  // SQUARES
  logic signed [2*(W-LO)+1:0] square_hh;
  logic signed [W+1:0] square_hl;
  logic [2*LO-1:0] square_ll;
  logic [POWER-1:0] power;
  logic [POWER-1:0] power_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_hh <= '0;
      square_hl <= '0;
      square_ll <= '0;
    end else begin
      square_hh <= $signed(split_x[W:LO]) * $signed(split_x[W:LO]);
      square_hl <= $signed(split_x[W:LO]) * $signed({1'b0, split_x[LO-1:0]});
      square_ll <= split_x[LO-1:0] * split_x[LO-1:0];
    end
  end

  // The first cycle of stage 8 squares X.re, the second adds X.im squared.
  always_comb begin
    power_sum = (POWER'(square_hh) << (2 * LO)) + (POWER'(square_hl) << (LO + 1));
    power_sum = power_sum + POWER'(square_ll);
    if (!marker[8]) begin
      power_sum = power_sum + power;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= power_sum;
    end
  end

  // LOG STEP
  logic signed [15:0] log_offset;
  logic [15:0] level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_offset <= '0;
    end else if (start) begin
      log_offset <= $signed({2'b00, exponent, 9'd0}) - LOG_BIAS
                    - $signed({4'd0, epu_pkg::log_chirps(chirps_m1)});
    end
  end

  log_power #(
    .WIDTH(POWER)
  ) u_log (
    .clk(clk),
    .rst_n(rst_n),
    .power(power),
    .offset(log_offset),
    .level(level)
  );

  // MAP READ
  logic map_odd;

  always_ff @(posedge clk) begin
    if (!rst_n || clear || start) begin
      map_rd_en <= 1'b0;
      map_rd_addr <= '0;
    end else begin
      map_rd_en <= marker[9] & ~map_odd & map_en;
      if (map_rd_en) begin
        map_rd_addr <= map_rd_addr + 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_odd <= 1'b0;
    end else if (start) begin
      map_odd <= 1'b0;
    end else if (marker[9]) begin
      map_odd <= ~map_odd;
    end
  end

  // MAPPED CURVE
  logic [10:0] out_bin;
  logic [15:0] map_high;
  logic [15:0] map_value;
  logic [16:0] map_diff;
  logic [15:0] mapped;

  assign map_value = out_bin[0] ? map_high : map_rd_data[15:0];
  assign map_diff = {1'b0, level} - {1'b0, map_value};

  always_comb begin
    mapped = level;
    if (map_en) begin
      mapped = map_diff[16] ? 16'd0 : map_diff[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bin <= '0;
      map_high <= '0;
    end else if (start) begin
      out_bin <= '0;
    end else if (marker[12]) begin
      out_bin <= out_bin + 11'd1;
      map_high <= map_rd_data[31:16];
    end
  end

  // X DELAY
  // X.re leaves the split sum six cycles and X.im five cycles before the bin
  // is sent.
  logic [4:0][W:0] x_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_delay <= '0;
    end else begin
      x_delay <= {x_delay[3:0], split_x};
    end
  end

  // BIN OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else if (clear) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= marker[12];
    end
  end

  // bin_m keeps M[2j] for the CURVE word that is written with M[2j+1].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_k <= '0;
      bin_l <= '0;
      bin_m <= '0;
      bin_re <= '0;
      bin_im <= '0;
    end else begin
      bin_k <= out_bin;
      bin_l <= level;
      if (marker[12]) begin
        bin_m <= mapped;
      end
      bin_re <= x_delay[4];
      bin_im <= x_delay[3];
    end
  end

  // CURVE WRITE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      curve_we <= 1'b0;
      curve_addr <= '0;
      curve_wdata <= '0;
    end else begin
      curve_we <= marker[12] & out_bin[0];
      curve_addr <= out_bin[10:1];
      curve_wdata <= {mapped, bin_m};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (clear) begin
      done <= 1'b0;
    end else begin
      done <= curve_we & (&curve_addr);
    end
  end

endmodule
