// Reset synchroniser: asserts at once, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift and capture see the pad reset directly. The bypass is a mux
  // cell, so synthesis cannot merge it into gates that would give the raw
  // reset a path around the synchroniser in functional mode.
  clock_mux u_bypass (
    .clk0(stage2),
    .clk1(rst_n),
    .select(test_mode),
    .clk(rst_sync_n)
  );

endmodule
