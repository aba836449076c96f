// Product of two unsigned 16-bit words left in carry-save form.
module carry_save_product (
  input  logic [15:0] gain,
  input  logic [15:0] value,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  // Every row is non-negative and the product is below 2^32, so no carry is
  // lost at bit 31 and sum + carry is the exact product.
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b,
                                           input logic [31:0] c);
    logic [31:0] bits;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] majority;
    /* verilator lint_on UNUSEDSIGNAL */
    bits = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    compress = {bits, majority[30:0], 1'b0};
  endfunction

  // PARTIAL PRODUCTS
  logic [15:0][31:0] rows;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      rows[j] = gain[j] ? (32'(value) << j) : 32'd0;
    end
  end

  // REDUCTION, 16 ROWS TO 2 IN SIX LEVELS
  logic [10:0][31:0] level1;
  logic [7:0][31:0] level2;
  logic [5:0][31:0] level3;
  logic [3:0][31:0] level4;
  logic [2:0][31:0] level5;

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      {level1[2*g], level1[2*g+1]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[10] = rows[15];

    for (int g = 0; g < 3; g++) begin
      {level2[2*g], level2[2*g+1]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int g = 0; g < 2; g++) begin
      {level3[2*g], level3[2*g+1]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      {level4[2*g], level4[2*g+1]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end

    {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {sum, carry} = compress(level5[0], level5[1], level5[2]);
  end

endmodule
