// Table memory of 1,024 words of 32 bits with registered read data.
module table_ram (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;

  // A_REN is tied high: a write then also updates DOUT, which no user reads
  // because read data is only taken two cycles after a read request.
  RM_IHPSG13_1P_1024x32_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(1'b1),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  // READ DATA
  // No reset: the register only follows the macro output.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
