// Restoring divider that gives floor(128 n / d) for n <= d, one bit a cycle.
module peak_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [15:0] dividend,
  input  logic [16:0] divisor,
  output logic done,
  output logic [7:0] quotient
);

  logic busy;
  logic [2:0] step;
  logic [17:0] remainder;
  logic [16:0] divisor_q;
  logic [17:0] trial;

  // The remainder stays below twice the divisor, so every trial lies within
  // 18 signed bits.
  assign trial = remainder - {1'b0, divisor_q};

  // The first step compares n with d itself, which is the quotient bit of
  // weight 128. Each later step doubles the remainder first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy & (&step);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 3'd1;
        if (&step) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor_q <= '0;
      quotient <= '0;
    end else if (start) begin
      remainder <= {2'b00, dividend};
      divisor_q <= divisor;
    end else if (busy) begin
      quotient <= {quotient[6:0], ~trial[17]};
      remainder <= trial[17] ? {remainder[16:0], 1'b0} : {trial[16:0], 1'b0};
    end
  end

endmodule
