// Two-stage base-2 log of a bin power in curve units.
module log_power #(
  parameter int WIDTH = 50
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] power,
  input  logic signed [15:0] offset,
  output logic [15:0] level
);

  // COARSE SHIFT
  logic [WIDTH-1:0] coarse;
  logic [2:0] coarse_shift;
  logic [WIDTH-1:0] coarse_q;
  logic [2:0] coarse_shift_q;

  always_comb begin
    coarse = power;
    coarse_shift = 3'd0;
    if (coarse[WIDTH-1 -: 32] == '0) begin
      coarse = coarse << 32;
      coarse_shift[2] = 1'b1;
    end
    if (coarse[WIDTH-1 -: 16] == '0) begin
      coarse = coarse << 16;
      coarse_shift[1] = 1'b1;
    end
    if (coarse[WIDTH-1 -: 8] == '0) begin
      coarse = coarse << 8;
      coarse_shift[0] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_q <= '0;
      coarse_shift_q <= '0;
    end else begin
      coarse_q <= coarse;
      coarse_shift_q <= coarse_shift;
    end
  end

  // FINE SHIFT AND LEVEL
  // A zero power is left fully shifted with no leading one, and is logged as
  // zero rather than as 256 p + f8 + CORR. Lraw is at most 256 * 49 + 277 and
  // the offset lies between -4096 and 512 * 31, so the sum fits 16 signed bits
  // and never reaches the upper clamp of 65535.
  logic [WIDTH-1:0] fine;
  logic [2:0] fine_shift;
  logic [5:0] leading;
  logic [7:0] fraction;
  logic [13:0] log_raw;
  logic signed [15:0] log_sum;

  always_comb begin
    fine = coarse_q;
    fine_shift = 3'd0;
    if (fine[WIDTH-1 -: 4] == '0) begin
      fine = fine << 4;
      fine_shift[2] = 1'b1;
    end
    if (fine[WIDTH-1 -: 2] == '0) begin
      fine = fine << 2;
      fine_shift[1] = 1'b1;
    end
    if (!fine[WIDTH-1]) begin
      fine = fine << 1;
      fine_shift[0] = 1'b1;
    end
    leading = 6'(WIDTH - 1) - {coarse_shift_q, fine_shift};
    fraction = fine[WIDTH-2 -: 8];
    log_raw = '0;
    if (fine[WIDTH-1]) begin
      log_raw = {leading, fraction} + 14'(epu_pkg::log_corr(fraction[7:4]));
    end
    log_sum = $signed({2'd0, log_raw}) + offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= log_sum[15] ? 16'd0 : log_sum;
    end
  end

endmodule
