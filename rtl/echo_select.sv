// Echo candidate search on the mapped curve and peak interpolation on the unmapped one.
module echo_select #(
  parameter int W = epu_pkg::FFT_WIDTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic start,
  input  logic bin_valid,
  input  logic [10:0] bin_k,
  input  logic [15:0] bin_l,
  input  logic [15:0] bin_m,
  input  logic [W:0] bin_re,
  input  logic [W:0] bin_im,
  input  logic [15:0] threshold,
  input  logic largest,
  output logic done,
  output logic found,
  output logic [10:0] peak_k,
  output logic [19:0] peak_pos,
  output logic [15:0] peak_l,
  output logic [15:0] peak_m,
  output logic [W:0] peak_re,
  output logic [W:0] peak_im
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    TAIL,
    SETUP,
    DIVIDE
  } state_t;

  state_t state;

  // WINDOW
  // Bin k is decided when bin k+1 arrives, or in TAIL for bin 2047 with
  // M[2048] = 0. m_cur starts at zero, so the arrival of bin 0 never makes a
  // candidate and M[-1] = 0 reaches m_prev.
  logic [15:0] m_prev;
  logic [15:0] m_cur;
  logic [15:0] l_prev;
  logic [15:0] l_cur;
  logic [10:0] k_cur;
  logic [W:0] re_cur;
  logic [W:0] im_cur;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_prev <= '0;
      m_cur <= '0;
      l_prev <= '0;
      l_cur <= '0;
      k_cur <= '0;
      re_cur <= '0;
      im_cur <= '0;
    end else if (start) begin
      m_cur <= '0;
    end else if (bin_valid && state == COLLECT) begin
      m_prev <= m_cur;
      m_cur <= bin_m;
      l_prev <= l_cur;
      l_cur <= bin_l;
      k_cur <= bin_k;
      re_cur <= bin_re;
      im_cur <= bin_im;
    end
  end

  // CANDIDATE
  logic decide;
  logic [15:0] m_next;
  logic candidate;
  logic take;

  assign decide = (bin_valid && state == COLLECT) || state == TAIL;
  assign m_next = (state == TAIL) ? 16'd0 : bin_m;
  assign candidate = m_cur >= threshold && m_cur >= m_prev && m_cur > m_next;
  assign take = decide && candidate && (!found || (largest && m_cur > peak_m));

  // CHOSEN BIN
  // The chosen bin is kept as zero when no candidate is found.
  logic [15:0] peak_a;
  logic [15:0] peak_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      peak_k <= '0;
      peak_l <= '0;
      peak_m <= '0;
      peak_re <= '0;
      peak_im <= '0;
      peak_a <= '0;
      peak_c <= '0;
    end else if (start) begin
      found <= 1'b0;
      peak_k <= '0;
      peak_l <= '0;
      peak_m <= '0;
      peak_re <= '0;
      peak_im <= '0;
    end else if (take) begin
      found <= 1'b1;
      peak_k <= k_cur;
      peak_l <= l_cur;
      peak_m <= m_cur;
      peak_re <= re_cur;
      peak_im <= im_cur;
      peak_a <= l_prev;
      peak_c <= bin_l;
    end
  end

  // INTERPOLATION SETUP
  // The offset is taken with num = c - a, so that it points toward the larger
  // neighbour. The printed a - c would move a tone at 400.3 bins to 399.7.
  logic interior;
  logic shaped;
  logic [16:0] numerator;
  logic [15:0] magnitude;
  logic [16:0] denominator;
  logic offset_ok;
  logic offset_neg;

  assign interior = peak_k != 11'd0 && peak_k != 11'd2047;
  assign shaped = peak_l >= peak_a && peak_l >= peak_c && (peak_l > peak_a || peak_l > peak_c);
  assign numerator = {1'b0, peak_c} - {1'b0, peak_a};
  assign magnitude = numerator[16] ? peak_a - peak_c : numerator[15:0];
  assign denominator = {peak_l, 1'b0} - {1'b0, peak_a} - {1'b0, peak_c};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_ok <= 1'b0;
      offset_neg <= 1'b0;
    end else if (state == SETUP) begin
      offset_ok <= interior & shaped;
      offset_neg <= numerator[16];
    end
  end

  logic divide_done;
  logic [7:0] quotient;

  peak_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(state == SETUP),
    .dividend(magnitude),
    .divisor(denominator),
    .done(divide_done),
    .quotient(quotient)
  );

  // PEAK POSITION
  logic [8:0] offset;

  always_comb begin
    offset = '0;
    if (offset_ok) begin
      offset = offset_neg ? 9'd0 - {1'b0, quotient} : {1'b0, quotient};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_pos <= '0;
    end else if (divide_done && state == DIVIDE) begin
      peak_pos <= {1'b0, peak_k, 8'd0} + {{11{offset[8]}}, offset};
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        state <= COLLECT;
      end else begin
        case (state)
          COLLECT: begin
            if (bin_valid && bin_k == 11'd2047) begin
              state <= TAIL;
            end
          end
          TAIL: state <= SETUP;
          SETUP: state <= DIVIDE;
          DIVIDE: begin
            if (divide_done) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
          default: state <= IDLE;
        endcase
      end
    end
  end

endmodule
