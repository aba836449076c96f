// Radix-2 DIF butterfly with block shift and a two-stage twiddle multiply.
module fft_butterfly #(
  parameter int W = epu_pkg::FFT_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   shift,
  input  logic [W-1:0] a_re,
  input  logic [W-1:0] a_im,
  input  logic [W-1:0] b_re,
  input  logic [W-1:0] b_im,
  input  logic [31:0]  twiddle,     // TWID word, {S[m], C[m]}
  input  logic         quadrant,    // t >> 10
  output logic [W-1:0] top_re,      // two cycles after the inputs
  output logic [W-1:0] top_im,
  output logic [W-1:0] bottom_re,
  output logic [W-1:0] bottom_im
);

  // Block floating point keeps every shifted input within W-2 bits, so the
  // sum and difference fit W-1 bits and the twiddle sums fit W+16 bits.
  function automatic logic signed [W-3:0] scaled(input logic [W-1:0] value, input logic [1:0] amount);
    if (amount[1]) begin
      scaled = value[W-1:2];
    end else if (amount[0]) begin
      scaled = value[W-2:1];
    end else begin
      scaled = value[W-3:0];
    end
  endfunction

  // STAGE 1: SHIFT, ADD AND TWIDDLE PAIR
  logic signed [W-3:0] a_re_scaled;
  logic signed [W-3:0] a_im_scaled;
  logic signed [W-3:0] b_re_scaled;
  logic signed [W-3:0] b_im_scaled;
  logic [15:0]         table_cos;
  logic [15:0]         table_sin;

  assign a_re_scaled = scaled(a_re, shift);
  assign a_im_scaled = scaled(a_im, shift);
  assign b_re_scaled = scaled(b_re, shift);
  assign b_im_scaled = scaled(b_im, shift);
  assign table_cos = twiddle[15:0];
  assign table_sin = twiddle[31:16];

  logic signed [W-2:0] sum_re;
  logic signed [W-2:0] sum_im;
  logic signed [W-2:0] diff_re;
  logic signed [W-2:0] diff_im;
  logic signed [16:0]  tw_cos;       // c and s after the quadrant rule
  logic [15:0]         tw_sin;       // never negative

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      diff_re <= '0;
      diff_im <= '0;
      tw_cos <= '0;
      tw_sin <= '0;
    end else begin
      sum_re <= (W-1)'(a_re_scaled) + (W-1)'(b_re_scaled);
      sum_im <= (W-1)'(a_im_scaled) + (W-1)'(b_im_scaled);
      diff_re <= (W-1)'(a_re_scaled) - (W-1)'(b_re_scaled);
      diff_im <= (W-1)'(a_im_scaled) - (W-1)'(b_im_scaled);
      tw_cos <= quadrant ? -{1'b0, table_sin} : {1'b0, table_cos};
      tw_sin <= quadrant ? table_cos : table_sin;
    end
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Each twiddle factor is split into a signed upper part (bits 16:9) and
  // an unsigned lower part (bits 8:0). The partial products of each half
  // are summed here and the two halves are added in the next cycle, because
  // a whole product and its sum do not fit one cycle. Bits 8:0 of the lower
  // sum meet nothing in that addition and fall below the >>> 16, so they
  // are not kept.
  logic signed [7:0] cos_high;
  logic signed [9:0] cos_low;
  logic signed [7:0] sin_high;
  logic signed [9:0] sin_low;

  assign cos_high = tw_cos[16:9];
  assign cos_low = {1'b0, tw_cos[8:0]};
  assign sin_high = {1'b0, tw_sin[15:9]};
  assign sin_low = {1'b0, tw_sin[8:0]};

  logic signed [W+6:0] re_high;
  logic signed [W-1:0] re_low;
  logic signed [W+6:0] im_high;
  logic signed [W-1:0] im_low;
  logic signed [W-2:0] top_re_held;
  logic signed [W-2:0] top_im_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_high <= '0;
      re_low <= '0;
      im_high <= '0;
      im_low <= '0;
      top_re_held <= '0;
      top_im_held <= '0;
    end else begin
      re_high <= (W+7)'(diff_re) * (W+7)'(cos_high) + (W+7)'(diff_im) * (W+7)'(sin_high);
      re_low <= W'(((W+9)'(diff_re) * (W+9)'(cos_low) + (W+9)'(diff_im) * (W+9)'(sin_low)) >>> 9);
      im_high <= (W+7)'(diff_im) * (W+7)'(cos_high) - (W+7)'(diff_re) * (W+7)'(sin_high);
      im_low <= W'(((W+9)'(diff_im) * (W+9)'(cos_low) - (W+9)'(diff_re) * (W+9)'(sin_low)) >>> 9);
      top_re_held <= sum_re;
      top_im_held <= sum_im;
    end
  end

  // PRODUCT SUMS
  assign top_re = {top_re_held[W-2], top_re_held};
  assign top_im = {top_im_held[W-2], top_im_held};
  assign bottom_re = W'(((W+7)'(re_high) + (W+7)'(re_low)) >>> 7);
  assign bottom_im = W'(((W+7)'(im_high) + (W+7)'(im_low)) >>> 7);

endmodule
