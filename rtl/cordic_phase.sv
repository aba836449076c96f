// Vectoring CORDIC that finds the phase of a bin, one iteration a cycle.
module cordic_phase #(
  parameter int W = epu_pkg::FFT_WIDTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic start,
  input  logic [W:0] re,
  input  logic [W:0] im,
  output logic done,
  output logic [15:0] phase
);

  // The CORDIC gain of about 1.65 on a vector of up to 2^24.5 needs two bits
  // above the input width.
  localparam int XW = W + 3;

  logic busy;
  logic [3:0] step;
  logic signed [XW-1:0] x;
  logic signed [XW-1:0] y;
  logic signed [XW-1:0] x_shift;
  logic signed [XW-1:0] y_shift;
  logic signed [XW-1:0] re_wide;
  logic signed [XW-1:0] im_wide;

  assign re_wide = XW'($signed(re));
  assign im_wide = XW'($signed(im));
  assign x_shift = x >>> step;
  assign y_shift = y >>> step;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy && step == 4'd13;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'd13) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // ROTATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      phase <= '0;
    end else if (start) begin
      if (re_wide < 0) begin
        x <= -re_wide;
        y <= -im_wide;
        phase <= 16'd32768;
      end else begin
        x <= re_wide;
        y <= im_wide;
        phase <= 16'd0;
      end
    end else if (busy) begin
      if (y >= 0) begin
        x <= x + y_shift;
        y <= y - x_shift;
        phase <= phase + epu_pkg::cordic_angle(step);
      end else begin
        x <= x - y_shift;
        y <= y + x_shift;
        phase <= phase - epu_pkg::cordic_angle(step);
      end
    end
  end

endmodule
