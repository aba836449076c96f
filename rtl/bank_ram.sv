// FFT bank: one single-port 1024x64 macro with its read data registered.
module bank_ram (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] dout;

  // MACRO
  // Read enable is tied high, so a write also puts its word on DOUT. No
  // caller looks at rdata after a write.
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(1'b1),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // OUTPUT REGISTER
  // The macro's access time fills most of a cycle, so DOUT goes straight
  // into a register. It carries no reset because the port has none.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
