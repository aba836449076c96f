// Pass control with the setup copies, the result record and the clock gate enables.
module sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         enable,
  input  logic [5:0]   chirps_m1,
  input  logic [15:0]  threshold,
  input  logic         map_en,
  input  logic         largest,
  input  logic         stream_en,
  input  logic [15:0]  phase_scale,
  input  logic [15:0]  alpha,
  input  logic [15:0]  beta,
  input  logic         meas_start,
  input  logic         meas_done,
  output logic [5:0]   pass_chirps_m1,
  output logic [15:0]  pass_threshold,
  output logic         pass_map_en,
  output logic         pass_largest,
  output logic [15:0]  pass_phase_scale,
  output logic [15:0]  pass_alpha,
  output logic [15:0]  pass_beta,
  output logic         load_start,
  input  logic         load_done,
  input  logic [1:0]   load_shift,
  output logic         fft_start,
  output logic [1:0]   fft_first_shift,
  input  logic         fft_done,
  input  logic [4:0]   fft_exponent,
  output logic         post_start,
  input  logic         post_done,
  output logic         select_start,
  input  logic         select_done,
  output logic         track_start,
  input  logic         track_done,
  input  logic         found,
  input  logic [19:0]  peak_pos,
  input  logic [15:0]  peak_l,
  input  logic [15:0]  peak_m,
  input  logic [31:0]  distance,
  input  logic [31:0]  rate,
  input  logic [15:0]  phase,
  input  logic [15:0]  phase_step,
  input  logic         seeded,
  output logic         res_write,
  output logic [31:16] res_info,
  output logic [31:0]  res_dist,
  output logic [31:0]  res_rate,
  output logic [19:0]  res_peak,
  output logic [31:0]  res_level,
  output logic [31:0]  res_phase,
  output logic [15:0]  res_cycles,
  output logic         stream_start,
  input  logic         stream_busy,
  output logic         pass_busy,
  output logic         gate_pass_en,
  output logic         gate_acc_en
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD1,
    LEAD2,
    LOAD,
    FFT,
    POST,
    TRACK,
    TAIL
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        pending;       // a measurement ended while a pass ran
  logic        post_seen;
  logic        select_seen;
  logic        measuring;
  logic [15:0] cycles;
  logic [15:0] wait_cycles;
  logic [15:0] cycle_base;
  logic [15:0] cycle_next;
  logic        start_pass;
  logic        steps_done;

  // MEASUREMENT COPY
  logic [5:0]  meas_chirps_m1;
  logic [15:0] meas_threshold;
  logic        meas_map_en;
  logic        meas_largest;
  logic [15:0] meas_phase_scale;
  logic [15:0] meas_alpha;
  logic [15:0] meas_beta;

  // RECORD
  logic        res_echo;
  logic        res_seeded;
  logic [4:0]  res_exponent;

  // PASS CONTROL
  assign start_pass = (state == IDLE || state == TAIL) && (meas_done || pending);
  assign steps_done = (post_done || post_seen) && (select_done || select_seen);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: if (start_pass) state_next = LEAD1;
      LEAD1: state_next = LEAD2;
      LEAD2: state_next = LOAD;
      LOAD: if (load_done) state_next = FFT;
      FFT: if (fft_done) state_next = POST;
      POST: if (steps_done) state_next = TRACK;
      TRACK: if (track_done) state_next = TAIL;
      default: state_next = start_pass ? LEAD1 : IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 1'b0;
      post_seen <= 1'b0;
      select_seen <= 1'b0;
      measuring <= 1'b0;
      load_start <= 1'b0;
      fft_start <= 1'b0;
      post_start <= 1'b0;
      select_start <= 1'b0;
      track_start <= 1'b0;
      res_write <= 1'b0;
      stream_start <= 1'b0;
      pass_busy <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      pending <= 1'b0;
      post_seen <= 1'b0;
      select_seen <= 1'b0;
      measuring <= 1'b0;
      load_start <= 1'b0;
      fft_start <= 1'b0;
      post_start <= 1'b0;
      select_start <= 1'b0;
      track_start <= 1'b0;
      res_write <= 1'b0;
      stream_start <= 1'b0;
      pass_busy <= 1'b0;
    end else begin
      state <= state_next;
      if (start_pass) begin
        pending <= 1'b0;
      end else if (meas_done) begin
        pending <= 1'b1;
      end
      post_seen <= state == POST && (post_seen || post_done);
      select_seen <= state == POST && (select_seen || select_done);
      if (meas_start) begin
        measuring <= 1'b1;
      end else if (meas_done) begin
        measuring <= 1'b0;
      end
      load_start <= state == LEAD2;
      fft_start <= state == LOAD && load_done;
      post_start <= state == FFT && fft_done;
      select_start <= state == FFT && fft_done;
      track_start <= state == POST && steps_done;
      res_write <= state == TRACK && track_done;
      stream_start <= state == TRACK && track_done && stream_en && !stream_busy;
      pass_busy <= state_next != IDLE;
    end
  end

  // CLOCK GATE ENABLES
  // Both gates open in reset and during clear, so the gated units see the
  // edges that apply their synchronous clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_pass_en <= 1'b1;
      gate_acc_en <= 1'b1;
    end else begin
      gate_pass_en <= clear || state_next != IDLE;
      gate_acc_en <= clear || enable || meas_start || (measuring && !meas_done) || state_next == LEAD2 || state_next == LOAD;
    end
  end

  // CYCLE COUNT
  // A measurement that ends during a pass keeps its own count until its
  // pass begins.
  assign cycle_base = start_pass ? (pending ? wait_cycles : 16'd0) : cycles;
  assign cycle_next = cycle_base + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
      wait_cycles <= '0;
    end else begin
      if (start_pass || state != IDLE) begin
        cycles <= cycle_next;
      end
      if (meas_done && !start_pass) begin
        wait_cycles <= 16'd1;
      end else if (pending) begin
        wait_cycles <= wait_cycles + 16'd1;
      end
    end
  end

  // SETUP COPIES
  // The pass copy is taken as the pass starts, which is at meas_done unless
  // a pass is still running then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_chirps_m1 <= '0;
      meas_threshold <= '0;
      meas_map_en <= 1'b0;
      meas_largest <= 1'b0;
      meas_phase_scale <= '0;
      meas_alpha <= '0;
      meas_beta <= '0;
    end else if (meas_start) begin
      meas_chirps_m1 <= chirps_m1;
      meas_threshold <= threshold;
      meas_map_en <= map_en;
      meas_largest <= largest;
      meas_phase_scale <= phase_scale;
      meas_alpha <= alpha;
      meas_beta <= beta;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_chirps_m1 <= '0;
      pass_threshold <= '0;
      pass_map_en <= 1'b0;
      pass_largest <= 1'b0;
      pass_phase_scale <= '0;
      pass_alpha <= '0;
      pass_beta <= '0;
    end else if (start_pass) begin
      pass_chirps_m1 <= meas_chirps_m1;
      pass_threshold <= meas_threshold;
      pass_map_en <= meas_map_en;
      pass_largest <= meas_largest;
      pass_phase_scale <= meas_phase_scale;
      pass_alpha <= meas_alpha;
      pass_beta <= meas_beta;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_first_shift <= '0;
    end else if (state == LOAD && load_done) begin
      fft_first_shift <= load_shift;
    end
  end

  // RESULT RECORD
  // The record stays until the next one and is not cleared by clear, so the
  // register file can copy it at any later RES_INFO read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_echo <= 1'b0;
      res_seeded <= 1'b0;
      res_exponent <= '0;
      res_dist <= '0;
      res_rate <= '0;
      res_peak <= '0;
      res_level <= '0;
      res_phase <= '0;
      res_cycles <= '0;
    end else if (state == TRACK && track_done && !clear) begin
      res_echo <= found;
      res_seeded <= seeded;
      res_exponent <= fft_exponent;
      res_dist <= distance;
      res_rate <= rate;
      res_peak <= found ? peak_pos : 20'd0;
      res_level <= found ? {peak_l, peak_m} : 32'd0;
      res_phase <= found ? {phase_step, phase} : 32'd0;
      res_cycles <= cycle_next;
    end
  end

  assign res_info = {3'b000, res_exponent, 6'b000000, res_seeded, res_echo};

endmodule
