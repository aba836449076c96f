// ADC input registers and chirp framing on adc_clk.
module adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [15:0] adc_data,
  input  logic        chirp_trig,
  output logic        wr_en,
  output logic [16:0] wr_data,
  input  logic        wr_full,
  output logic        trig_early,
  output logic        fifo_ovf
);

  // INPUT REGISTERS
  logic [15:0] sample;
  logic        trig;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      trig <= 1'b0;
    end else begin
      sample <= adc_data;
      trig <= chirp_trig & ~clear;
    end
  end

  // FRAMING
  // active and count describe the word in the sample register, which is
  // written to the FIFO in the cycle after it was taken.
  logic        active;
  logic        first;
  logic [11:0] count;
  logic        last;
  logic        chirp_start;

  assign last = &count;
  assign chirp_start = trig & (~active | last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      first <= 1'b0;
      count <= '0;
      trig_early <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
      first <= 1'b0;
      count <= '0;
      trig_early <= 1'b0;
    end else begin
      active <= chirp_start | (active & ~last);
      first <= chirp_start;
      count <= active ? count + 12'd1 : 12'd0;
      trig_early <= trig & active & ~last;
    end
  end

  assign wr_en = active;
  assign wr_data = {first, sample};

  // OVERFLOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_ovf <= 1'b0;
    end else if (clear) begin
      fifo_ovf <= 1'b0;
    end else begin
      fifo_ovf <= active & wr_full;
    end
  end

endmodule
