// Load step: windows the ACC sums into pair 0 of the FFT and finds its block shift.
module window_load #(
  parameter int W = epu_pkg::FFT_WIDTH
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                start,
  output logic                done,
  output logic                started,
  output logic [1:0]          first_shift,
  output logic                ld_rd_en,
  output logic [3:0][9:0]     ld_rd_addr,
  input  logic [3:0][31:0]    ld_rd_data,
  output logic                win_rd_en,
  output logic [9:0]          win_rd_addr,
  input  logic [31:0]         win_rd_data,
  output logic                pt_we,
  output logic [10:0]         pt_idx_a,
  output logic signed [W-1:0] pt_re_a,
  output logic signed [W-1:0] pt_im_a,
  output logic [10:0]         pt_idx_b,
  output logic signed [W-1:0] pt_re_b,
  output logic signed [W-1:0] pt_im_b
);

  localparam int SUM_BITS = 22;
  localparam int HALF_BITS = SUM_BITS + 8;
  localparam int SHIFT = 38 - W;

  // READ SEQUENCE
  // Cycle k reads word k/2 of two banks and word 1023 - k/2 of the other
  // two. The pairs swap roles from one cycle to the next.
  logic       active;
  logic [9:0] read_index;
  logic [9:0] addr_low;
  logic [9:0] addr_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_index <= '0;
      started <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
      started <= 1'b0;
    end else begin
      started <= start;
      if (start) begin
        active <= 1'b1;
        read_index <= '0;
      end else if (active) begin
        active <= ~(&read_index);
        read_index <= read_index + 10'd1;
      end
    end
  end

  assign addr_low = {1'b0, read_index[9:1]};
  assign addr_high = ~addr_low;

  assign ld_rd_en = active;
  assign ld_rd_addr[0] = read_index[0] ? addr_high : addr_low;
  assign ld_rd_addr[1] = read_index[0] ? addr_high : addr_low;
  assign ld_rd_addr[2] = read_index[0] ? addr_low : addr_high;
  assign ld_rd_addr[3] = read_index[0] ? addr_low : addr_high;
  assign win_rd_en = active;
  assign win_rd_addr = read_index;

  // READ LATENCY
  logic [1:0] valid_read;
  logic [1:0] odd_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_read <= '0;
      odd_read <= '0;
    end else begin
      valid_read <= clear ? 2'b00 : {valid_read[0], active};
      odd_read <= {odd_read[0], read_index[0]};
    end
  end

  // OPERANDS
  logic signed [SUM_BITS-1:0] operand [4];
  logic [15:0]                weight [4];

  always_comb begin
    if (odd_read[1]) begin
      operand[0] = ld_rd_data[2][SUM_BITS-1:0];
      operand[1] = ld_rd_data[3][SUM_BITS-1:0];
      operand[2] = ld_rd_data[0][SUM_BITS-1:0];
      operand[3] = ld_rd_data[1][SUM_BITS-1:0];
    end else begin
      operand[0] = ld_rd_data[0][SUM_BITS-1:0];
      operand[1] = ld_rd_data[1][SUM_BITS-1:0];
      operand[2] = ld_rd_data[2][SUM_BITS-1:0];
      operand[3] = ld_rd_data[3][SUM_BITS-1:0];
    end
    weight[0] = win_rd_data[15:0];
    weight[1] = win_rd_data[31:16];
    weight[2] = win_rd_data[31:16];
    weight[3] = win_rd_data[15:0];
  end

  // PARTIAL PRODUCTS
  // Each 22x16 product is split on the window byte and merged in the next
  // cycle. The low half is kept from its bit 8 up, because the high half is
  // shifted by 8 and no carry comes out of the bits below.
  logic signed [HALF_BITS-1:0] high_full [4];
  logic signed [HALF_BITS-1:0] low_full [4];
  logic signed [HALF_BITS-1:0] part_high [4];
  logic signed [HALF_BITS-9:0] part_low [4];
  logic                        valid_part;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      high_full[i] = operand[i] * $signed({1'b0, weight[i][15:8]});
      low_full[i] = operand[i] * $signed({1'b0, weight[i][7:0]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_part <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        part_high[i] <= '0;
        part_low[i] <= '0;
      end
    end else begin
      valid_part <= valid_read[1] & ~clear;
      for (int i = 0; i < 4; i++) begin
        part_high[i] <= high_full[i];
        part_low[i] <= (HALF_BITS-8)'(low_full[i] >>> 8);
      end
    end
  end

  // PRODUCTS
  logic signed [HALF_BITS-1:0] product [4];
  logic signed [W-1:0]         point [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product[i] = part_high[i] + HALF_BITS'(part_low[i]);
      point[i] = W'(product[i] >>> (SHIFT - 8));
    end
  end

  // POINT WRITES
  logic [9:0] point_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_we <= 1'b0;
      pt_re_a <= '0;
      pt_im_a <= '0;
      pt_re_b <= '0;
      pt_im_b <= '0;
    end else begin
      pt_we <= valid_part & ~clear;
      pt_re_a <= point[0];
      pt_im_a <= point[1];
      pt_re_b <= point[2];
      pt_im_b <= point[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_index <= '0;
    end else if (start) begin
      point_index <= '0;
    end else if (pt_we) begin
      point_index <= point_index + 10'd1;
    end
  end

  assign pt_idx_a = {1'b0, point_index};
  assign pt_idx_b = {1'b1, ~point_index};

  // BLOCK SHIFT
  logic [W-1:0] written [4];
  logic         big2;
  logic         big3;

  assign written[0] = pt_re_a;
  assign written[1] = pt_im_a;
  assign written[2] = pt_re_b;
  assign written[3] = pt_im_b;

  always_comb begin
    big2 = 1'b0;
    big3 = 1'b0;
    for (int i = 0; i < 4; i++) begin
      big2 = big2 | (written[i][W-1] ^ written[i][W-2]);
      big3 = big3 | (written[i][W-2] ^ written[i][W-3]);
    end
  end

  logic seen2;
  logic seen3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen2 <= 1'b0;
      seen3 <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        seen2 <= 1'b0;
        seen3 <= 1'b0;
      end else if (pt_we) begin
        seen2 <= seen2 | big2;
        seen3 <= seen3 | big3;
      end
      done <= pt_we & (&point_index) & ~clear;
    end
  end

  // seen3 looks at bits W-2 and W-3 only, which is enough because it is
  // used only where no output has set seen2.
  assign first_shift = {seen2, seen3 & ~seen2};

endmodule
