// Phase of the chosen bin and the alpha-beta update of distance and rate.
module phase_tracker #(
  parameter int W = epu_pkg::FFT_WIDTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic start,
  input  logic found,
  input  logic [10:0] peak_k,
  input  logic [19:0] peak_pos,
  input  logic [W:0] peak_re,
  input  logic [W:0] peak_im,
  input  logic [15:0] phase_scale,
  input  logic [15:0] alpha,
  input  logic [15:0] beta,
  output logic done,
  output logic [31:0] distance,
  output logic [31:0] rate,
  output logic [15:0] phase,
  output logic [15:0] phase_step,
  output logic seeded
);

  // CORDIC
  logic cordic_done;
  logic [15:0] cordic_angle;

  cordic_phase #(
    .W(W)
  ) u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .start(start),
    .re(peak_re),
    .im(peak_im),
    .done(cordic_done),
    .phase(cordic_angle)
  );

  // CONTROL
  // dd takes eight cycles, two bits of PHASE_SCALE a cycle. update[0] adds dd
  // to the unwrapped position, and update[1] and update[2] are the two cycles
  // of the state update.
  logic scaling;
  logic [2:0] scale_step;
  logic [2:0] update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaling <= 1'b0;
      scale_step <= '0;
      update <= '0;
      done <= 1'b0;
    end else if (clear) begin
      scaling <= 1'b0;
      scale_step <= '0;
      update <= '0;
      done <= 1'b0;
    end else begin
      if (cordic_done) begin
        scaling <= 1'b1;
        scale_step <= '0;
      end else if (scaling) begin
        scale_step <= scale_step + 3'd1;
        if (&scale_step) begin
          scaling <= 1'b0;
        end
      end
      update <= {update[1:0], scaling & (&scale_step)};
      done <= update[2];
    end
  end

  // TRACKER STATE
  // U is the position unwrapped from the phase steps since the last seed. The
  // residual is taken against U, so D is pulled back to it and a moving
  // target leaves no lasting lag.
  logic [31:0] unwrapped;
  logic track_valid;
  logic [10:0] k_prev;
  logic [15:0] phase_prev;

  // CENTRE PHASE
  // 32760 k mod 65536 is 32768 k[0] - 8 k.
  logic [15:0] centre;
  logic [15:0] centre_step;
  logic [11:0] bin_jump;
  logic seed;

  assign bin_jump = {1'b0, peak_k} - {1'b0, k_prev};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre <= '0;
      centre_step <= '0;
      seed <= 1'b0;
    end else if (cordic_done) begin
      centre <= cordic_angle + {peak_k[0], 15'd0} - {2'b00, peak_k, 3'd0};
      centre_step <= cordic_angle + {peak_k[0], 15'd0} - {2'b00, peak_k, 3'd0} - phase_prev;
      seed <= !track_valid || !(bin_jump == 12'd0 || bin_jump == 12'd1 || bin_jump == 12'hfff);
    end
  end

  // PHASE STEP IN BINS
  // Shift-and-add from the low bits of PHASE_SCALE, with an arithmetic right
  // shift after each bit. Dropping the shifted-out bits keeps the floor, so
  // after sixteen bits scaled holds dd = (dphi * PHASE_SCALE) >>> 16.
  logic signed [16:0] scaled;
  logic signed [16:0] scaled_half;
  logic signed [16:0] scaled_next;
  logic signed [16:0] step_wide;

  assign step_wide = 17'($signed(centre_step));

  always_comb begin
    scaled_half = scaled;
    if (phase_scale[{scale_step, 1'b0}]) begin
      scaled_half = scaled_half + step_wide;
    end
    scaled_half = scaled_half >>> 1;
    scaled_next = scaled_half;
    if (phase_scale[{scale_step, 1'b1}]) begin
      scaled_next = scaled_next + step_wide;
    end
    scaled_next = scaled_next >>> 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= '0;
    end else if (cordic_done) begin
      scaled <= '0;
    end else if (scaling) begin
      scaled <= scaled_next;
    end
  end

  // UNWRAPPED POSITION
  logic [31:0] unwrapped_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrapped_next <= '0;
    end else begin
      unwrapped_next <= unwrapped + 32'($signed(scaled));
    end
  end

  // UPDATE, CYCLE ONE
  // The residual r = clamp(U - (D + V)) is used as r' = r + 2^15, which keeps
  // every gain row non-negative. The bias of gain * 2^15 is taken off the
  // state operands, which are 2 (D + V) - alpha and 2 V - beta, both scaled
  // by 2^15.
  logic [31:0] residual_wide;
  logic [15:0] residual;
  logic [31:0] alpha_sum;
  logic [31:0] alpha_carry;
  logic [31:0] beta_sum;
  logic [31:0] beta_carry;
  logic [31:0] alpha_sum_q;
  logic [31:0] alpha_carry_q;
  logic [31:0] beta_sum_q;
  logic [31:0] beta_carry_q;
  logic [32:0] distance_base;
  logic [32:0] rate_base;

  assign residual_wide = unwrapped_next - distance - rate;

  always_comb begin
    residual = {~residual_wide[15], residual_wide[14:0]};
    if (residual_wide[31:15] != {17{residual_wide[31]}}) begin
      residual = residual_wide[31] ? 16'd0 : 16'hffff;
    end
  end

  carry_save_product u_alpha (
    .gain(alpha),
    .value(residual),
    .sum(alpha_sum),
    .carry(alpha_carry)
  );

  carry_save_product u_beta (
    .gain(beta),
    .value(residual),
    .sum(beta_sum),
    .carry(beta_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_sum_q <= '0;
      alpha_carry_q <= '0;
      beta_sum_q <= '0;
      beta_carry_q <= '0;
      distance_base <= '0;
      rate_base <= '0;
    end else begin
      alpha_sum_q <= alpha_sum;
      alpha_carry_q <= alpha_carry;
      beta_sum_q <= beta_sum;
      beta_carry_q <= beta_carry;
      distance_base <= {distance, 1'b0} + {rate, 1'b0} - {17'd0, alpha};
      rate_base <= {rate, 1'b0} - {17'd0, beta};
    end
  end

  // UPDATE, CYCLE TWO
  // One 3:2 stage and one adder, of which bits 47:16 are the new state.
  logic [47:0] distance_bits;
  logic [47:0] distance_carry;
  logic [47:0] rate_bits;
  logic [47:0] rate_carry;
  // Bits 15:0 of the sums only carry into the state bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] distance_next;
  logic [47:0] rate_next;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    distance_bits = {distance_base, 15'd0} ^ 48'(alpha_sum_q) ^ 48'(alpha_carry_q);
    distance_carry = (({distance_base, 15'd0} & 48'(alpha_sum_q))
                     | ({distance_base, 15'd0} & 48'(alpha_carry_q))
                     | (48'(alpha_sum_q) & 48'(alpha_carry_q))) << 1;
    distance_next = distance_bits + distance_carry;
    rate_bits = {rate_base, 15'd0} ^ 48'(beta_sum_q) ^ 48'(beta_carry_q);
    rate_carry = (({rate_base, 15'd0} & 48'(beta_sum_q))
                 | ({rate_base, 15'd0} & 48'(beta_carry_q))
                 | (48'(beta_sum_q) & 48'(beta_carry_q))) << 1;
    rate_next = rate_bits + rate_carry;
  end

  // A measurement with no echo keeps D and V and clears the valid flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
      rate <= '0;
      unwrapped <= '0;
      track_valid <= 1'b0;
    end else if (clear) begin
      distance <= '0;
      rate <= '0;
      track_valid <= 1'b0;
    end else if (update[2]) begin
      track_valid <= found;
      if (found && seed) begin
        distance <= {4'd0, peak_pos, 8'd0};
        rate <= '0;
        unwrapped <= {4'd0, peak_pos, 8'd0};
      end else if (found) begin
        distance <= distance_next[47:16];
        rate <= rate_next[47:16];
        unwrapped <= unwrapped_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_prev <= '0;
      phase_prev <= '0;
    end else if (update[2] && found) begin
      k_prev <= peak_k;
      phase_prev <= centre;
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      phase_step <= '0;
      seeded <= 1'b0;
    end else if (update[2]) begin
      phase <= found ? centre : 16'd0;
      phase_step <= (found && !seed) ? centre_step : 16'd0;
      seeded <= found & seed;
    end
  end

endmodule
