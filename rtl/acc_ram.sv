// Accumulator bank: one 1024x32 two-port macro with a registered read port.
module acc_ram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data
);

  // MACRO
  logic [31:0] read_word;
  logic [31:0] unused_b_dout;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(rd_en),
    .A_WEN(1'b0),
    .A_REN(rd_en),
    .A_ADDR(rd_addr),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(read_word),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(wr_en),
    .B_WEN(wr_en),
    .B_REN(1'b0),
    .B_ADDR(wr_addr),
    .B_DIN(wr_data),
    .B_DLY(1'b1),
    .B_DOUT(unused_b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(10'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // READ REGISTER
  // The wrapper has no reset input, and the word is only used two cycles
  // after a read, so this register is left without one.
  always_ff @(posedge clk) begin
    rd_data <= read_word;
  end

  // PORT COLLISION
  // The check sits under the enables so that the unknown enables before the
  // first reset do not count as a collision.
  always_ff @(posedge clk) begin
    if (rd_en && wr_en) begin
      assert (rd_addr != wr_addr);
    end
  end

endmodule
