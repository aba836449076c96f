// EPU core: capture, pass units, tables, register ring and echo stream.
module epu_core (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        adc_clk,
  input  logic [15:0] adc_data,
  input  logic        chirp_trig,
  input  logic        ring_clk,
  input  logic        ring_sel,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        irq,
  output logic        fault,
  output logic        echo_clk,
  output logic [15:0] echo_data,
  output logic        echo_valid
);

  localparam int W = epu_pkg::FFT_WIDTH;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_adc;
  logic clk_ring;
  logic clk_echo;
  logic clk_pass;
  logic clk_acc;
  logic div_phase;
  logic rst_core_n;
  logic rst_adc_n;
  logic rst_ring_n;
  logic rst_echo_n;
  logic seq_gate_pass_en;
  logic seq_gate_acc_en;
  logic gate_pass_en;
  logic gate_acc_en;

  // Scan chains are stitched in the layout; the ports stand here so that RTL and layout agree.
  assign scan_out = 4'b0000;

  clk_rst u_clk_rst (
    .core_clk(core_clk),
    .adc_clk(adc_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_core(clk_core),
    .clk_adc(clk_adc),
    .clk_ring(clk_ring),
    .clk_echo(clk_echo),
    .echo_clk_out(echo_clk),
    .div_phase(div_phase),
    .gate_pass_en(gate_pass_en),
    .gate_acc_en(gate_acc_en),
    .clk_pass(clk_pass),
    .clk_acc(clk_acc),
    .rst_core_n(rst_core_n),
    .rst_adc_n(rst_adc_n),
    .rst_ring_n(rst_ring_n),
    .rst_echo_n(rst_echo_n)
  );

  // REGISTER SETUP
  logic        enable;
  logic        proc_rst;
  logic        cap_rst;
  logic        map_en;
  logic        stream_en;
  logic        largest;
  logic [5:0]  chirps_m1;
  logic [15:0] threshold;
  logic [15:0] phase_scale;
  logic [15:0] alpha;
  logic [15:0] beta;

  // CAPTURE
  logic        fifo_clear_req;
  logic        fifo_wr_clear;
  logic        fifo_wr_en;
  logic [16:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic        adc_trig_early;
  logic        adc_fifo_ovf;
  logic        fifo_rd_valid;
  logic [16:0] fifo_rd_data;
  logic        fifo_rd_pop;
  logic        trig_early;
  logic        fifo_ovf;

  assign fifo_clear_req = cap_rst | proc_rst;

  adc_capture u_capture (
    .clk(clk_adc),
    .rst_n(rst_adc_n),
    .clear(fifo_wr_clear),
    .adc_data(adc_data),
    .chirp_trig(chirp_trig),
    .wr_en(fifo_wr_en),
    .wr_data(fifo_wr_data),
    .wr_full(fifo_wr_full),
    .trig_early(adc_trig_early),
    .fifo_ovf(adc_fifo_ovf)
  );

  sample_fifo u_fifo (
    .wr_clk(clk_adc),
    .wr_rst_n(rst_adc_n),
    .rd_clk(clk_core),
    .rd_rst_n(rst_core_n),
    .clear_req(fifo_clear_req),
    .wr_clear(fifo_wr_clear),
    .wr_en(fifo_wr_en),
    .wr_data(fifo_wr_data),
    .wr_full(fifo_wr_full),
    .rd_valid(fifo_rd_valid),
    .rd_data(fifo_rd_data),
    .rd_pop(fifo_rd_pop),
    .wr_trig_early(adc_trig_early),
    .wr_fifo_ovf(adc_fifo_ovf),
    .rd_trig_early(trig_early),
    .rd_fifo_ovf(fifo_ovf)
  );

  // CLOCK GATE ENABLES
  // The accumulator also runs whenever the FIFO holds a word, because words
  // arriving while ENABLE is clear must still be drained to keep the FIFO
  // from overflowing.
  assign gate_acc_en = seq_gate_acc_en | fifo_rd_valid;
  assign gate_pass_en = seq_gate_pass_en;

  // ACCUMULATE
  logic              meas_start;
  logic              meas_done;
  logic              meas_busy;
  logic              load_started;
  logic              ld_rd_en;
  logic [3:0][9:0]   ld_rd_addr;
  logic [3:0][31:0]  ld_rd_data;

  accumulator u_acc (
    .clk(clk_acc),
    .rst_n(rst_core_n),
    .clear(proc_rst),
    .abort(cap_rst),
    .enable(enable),
    .chirps_m1(chirps_m1),
    .fifo_valid(fifo_rd_valid),
    .fifo_data(fifo_rd_data),
    .fifo_pop(fifo_rd_pop),
    .meas_start(meas_start),
    .meas_done(meas_done),
    .meas_busy(meas_busy),
    .load_started(load_started),
    .ld_rd_en(ld_rd_en),
    .ld_rd_addr(ld_rd_addr),
    .ld_rd_data(ld_rd_data)
  );

  // LOAD
  logic         load_start;
  logic         load_done;
  logic [1:0]   load_shift;
  logic         win_rd_en;
  logic [9:0]   win_rd_addr;
  logic [31:0]  win_rd_data;
  logic         pt_we;
  logic [10:0]  pt_idx_a;
  logic [W-1:0] pt_re_a;
  logic [W-1:0] pt_im_a;
  logic [10:0]  pt_idx_b;
  logic [W-1:0] pt_re_b;
  logic [W-1:0] pt_im_b;

  window_load u_load (
    .clk(clk_pass),
    .rst_n(rst_core_n),
    .clear(proc_rst),
    .start(load_start),
    .done(load_done),
    .started(load_started),
    .first_shift(load_shift),
    .ld_rd_en(ld_rd_en),
    .ld_rd_addr(ld_rd_addr),
    .ld_rd_data(ld_rd_data),
    .win_rd_en(win_rd_en),
    .win_rd_addr(win_rd_addr),
    .win_rd_data(win_rd_data),
    .pt_we(pt_we),
    .pt_idx_a(pt_idx_a),
    .pt_re_a(pt_re_a),
    .pt_im_a(pt_im_a),
    .pt_idx_b(pt_idx_b),
    .pt_re_b(pt_re_b),
    .pt_im_b(pt_im_b)
  );

  // FFT
  logic         fft_start;
  logic [1:0]   fft_first_shift;
  logic         fft_done;
  logic [4:0]   fft_exponent;
  logic         tw_fft_en;
  logic [9:0]   tw_fft_addr;
  logic [31:0]  tw_rd_data;
  logic         pr_en;
  logic [10:0]  pr_idx;
  logic [W-1:0] pr_re;
  logic [W-1:0] pr_im;

  fft_engine u_fft (
    .clk(clk_pass),
    .rst_n(rst_core_n),
    .clear(proc_rst),
    .pt_we(pt_we),
    .pt_idx_a(pt_idx_a),
    .pt_re_a(pt_re_a),
    .pt_im_a(pt_im_a),
    .pt_idx_b(pt_idx_b),
    .pt_re_b(pt_re_b),
    .pt_im_b(pt_im_b),
    .start(fft_start),
    .first_shift(fft_first_shift),
    .done(fft_done),
    .exponent(fft_exponent),
    .tw_rd_en(tw_fft_en),
    .tw_rd_addr(tw_fft_addr),
    .tw_rd_data(tw_rd_data),
    .pr_en(pr_en),
    .pr_idx(pr_idx),
    .pr_re(pr_re),
    .pr_im(pr_im)
  );

  // SPLIT, LOG AND MAP
  logic         post_start;
  logic         post_done;
  logic [5:0]   pass_chirps_m1;
  logic [15:0]  pass_threshold;
  logic         pass_map_en;
  logic         pass_largest;
  logic [15:0]  pass_phase_scale;
  logic [15:0]  pass_alpha;
  logic [15:0]  pass_beta;
  logic         tw_post_en;
  logic [9:0]   tw_post_addr;
  logic         map_rd_en;
  logic [9:0]   map_rd_addr;
  logic [31:0]  map_rd_data;
  logic         curve_we;
  logic [9:0]   curve_addr;
  logic [31:0]  curve_wdata;
  logic         bin_valid;
  logic [10:0]  bin_k;
  logic [15:0]  bin_l;
  logic [15:0]  bin_m;
  logic [W:0]   bin_re;
  logic [W:0]   bin_im;

  spectrum_post u_post (
    .clk(clk_pass),
    .rst_n(rst_core_n),
    .clear(proc_rst),
    .start(post_start),
    .done(post_done),
    .exponent(fft_exponent),
    .chirps_m1(pass_chirps_m1),
    .map_en(pass_map_en),
    .pr_en(pr_en),
    .pr_idx(pr_idx),
    .pr_re(pr_re),
    .pr_im(pr_im),
    .tw_rd_en(tw_post_en),
    .tw_rd_addr(tw_post_addr),
    .tw_rd_data(tw_rd_data),
    .map_rd_en(map_rd_en),
    .map_rd_addr(map_rd_addr),
    .map_rd_data(map_rd_data),
    .curve_we(curve_we),
    .curve_addr(curve_addr),
    .curve_wdata(curve_wdata),
    .bin_valid(bin_valid),
    .bin_k(bin_k),
    .bin_l(bin_l),
    .bin_m(bin_m),
    .bin_re(bin_re),
    .bin_im(bin_im)
  );

  // ECHO SELECTION
  logic         select_start;
  logic         select_done;
  logic         found;
  logic [10:0]  peak_k;
  logic [19:0]  peak_pos;
  logic [15:0]  peak_l;
  logic [15:0]  peak_m;
  logic [W:0]   peak_re;
  logic [W:0]   peak_im;

  echo_select u_select (
    .clk(clk_pass),
    .rst_n(rst_core_n),
    .clear(proc_rst),
    .start(select_start),
    .bin_valid(bin_valid),
    .bin_k(bin_k),
    .bin_l(bin_l),
    .bin_m(bin_m),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .threshold(pass_threshold),
    .largest(pass_largest),
    .done(select_done),
    .found(found),
    .peak_k(peak_k),
    .peak_pos(peak_pos),
    .peak_l(peak_l),
    .peak_m(peak_m),
    .peak_re(peak_re),
    .peak_im(peak_im)
  );

  // PHASE TRACKER
  logic         track_start;
  logic         track_done;
  logic [31:0]  distance;
  logic [31:0]  rate;
  logic [15:0]  phase;
  logic [15:0]  phase_step;
  logic         seeded;

  phase_tracker u_track (
    .clk(clk_pass),
    .rst_n(rst_core_n),
    .clear(proc_rst),
    .start(track_start),
    .found(found),
    .peak_k(peak_k),
    .peak_pos(peak_pos),
    .peak_re(peak_re),
    .peak_im(peak_im),
    .phase_scale(pass_phase_scale),
    .alpha(pass_alpha),
    .beta(pass_beta),
    .done(track_done),
    .distance(distance),
    .rate(rate),
    .phase(phase),
    .phase_step(phase_step),
    .seeded(seeded)
  );

  // SEQUENCER
  logic         res_write;
  logic [31:16] res_info;
  logic [31:0]  res_dist;
  logic [31:0]  res_rate;
  logic [19:0]  res_peak;
  logic [31:0]  res_level;
  logic [31:0]  res_phase;
  logic [15:0]  res_cycles;
  logic         stream_start;
  logic         stream_busy;
  logic         pass_busy;

  sequencer u_seq (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .clear(proc_rst),
    .enable(enable),
    .chirps_m1(chirps_m1),
    .threshold(threshold),
    .map_en(map_en),
    .largest(largest),
    .stream_en(stream_en),
    .phase_scale(phase_scale),
    .alpha(alpha),
    .beta(beta),
    .meas_start(meas_start),
    .meas_done(meas_done),
    .pass_chirps_m1(pass_chirps_m1),
    .pass_threshold(pass_threshold),
    .pass_map_en(pass_map_en),
    .pass_largest(pass_largest),
    .pass_phase_scale(pass_phase_scale),
    .pass_alpha(pass_alpha),
    .pass_beta(pass_beta),
    .load_start(load_start),
    .load_done(load_done),
    .load_shift(load_shift),
    .fft_start(fft_start),
    .fft_first_shift(fft_first_shift),
    .fft_done(fft_done),
    .fft_exponent(fft_exponent),
    .post_start(post_start),
    .post_done(post_done),
    .select_start(select_start),
    .select_done(select_done),
    .track_start(track_start),
    .track_done(track_done),
    .found(found),
    .peak_pos(peak_pos),
    .peak_l(peak_l),
    .peak_m(peak_m),
    .distance(distance),
    .rate(rate),
    .phase(phase),
    .phase_step(phase_step),
    .seeded(seeded),
    .res_write(res_write),
    .res_info(res_info),
    .res_dist(res_dist),
    .res_rate(res_rate),
    .res_peak(res_peak),
    .res_level(res_level),
    .res_phase(res_phase),
    .res_cycles(res_cycles),
    .stream_start(stream_start),
    .stream_busy(stream_busy),
    .pass_busy(pass_busy),
    .gate_pass_en(seq_gate_pass_en),
    .gate_acc_en(seq_gate_acc_en)
  );

  // TABLES
  logic         cs_req;
  logic [9:0]   cs_addr;
  logic         cs_gnt;
  logic [31:0]  cs_rdata;
  logic         tr_req;
  logic         tr_write;
  logic [1:0]   tr_table;
  logic [9:0]   tr_addr;
  logic [31:0]  tr_wdata;
  logic         tr_ack;
  logic [31:0]  tr_rdata;
  logic         tr_busy_drop;
  logic         tr_reset_drop;

  table_arb u_tables (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .clear(proc_rst),
    .pass_busy(pass_busy),
    .win_rd_en(win_rd_en),
    .win_rd_addr(win_rd_addr),
    .win_rd_data(win_rd_data),
    .tw_fft_en(tw_fft_en),
    .tw_fft_addr(tw_fft_addr),
    .tw_post_en(tw_post_en),
    .tw_post_addr(tw_post_addr),
    .tw_rd_data(tw_rd_data),
    .map_rd_en(map_rd_en),
    .map_rd_addr(map_rd_addr),
    .map_rd_data(map_rd_data),
    .curve_we(curve_we),
    .curve_addr(curve_addr),
    .curve_wdata(curve_wdata),
    .cs_req(cs_req),
    .cs_addr(cs_addr),
    .cs_gnt(cs_gnt),
    .cs_rdata(cs_rdata),
    .tr_req(tr_req),
    .tr_write(tr_write),
    .tr_table(tr_table),
    .tr_addr(tr_addr),
    .tr_wdata(tr_wdata),
    .tr_ack(tr_ack),
    .tr_rdata(tr_rdata),
    .tr_busy_drop(tr_busy_drop),
    .tr_reset_drop(tr_reset_drop)
  );

  // ECHO STREAM
  echo_stream u_stream (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .clear(proc_rst),
    .start(stream_start),
    .busy(stream_busy),
    .div_phase(div_phase),
    .cs_req(cs_req),
    .cs_addr(cs_addr),
    .cs_gnt(cs_gnt),
    .cs_rdata(cs_rdata),
    .echo_clk_int(clk_echo),
    .echo_rst_n(rst_echo_n),
    .echo_data(echo_data),
    .echo_valid(echo_valid)
  );

  // REGISTER RING
  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        reg_req;
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  ring_port u_ring (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .ring_sel(ring_sel),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata)
  );

  ring_bridge u_bridge (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  regs u_regs (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .enable(enable),
    .proc_rst(proc_rst),
    .cap_rst(cap_rst),
    .map_en(map_en),
    .stream_en(stream_en),
    .largest(largest),
    .chirps_m1(chirps_m1),
    .threshold(threshold),
    .phase_scale(phase_scale),
    .alpha(alpha),
    .beta(beta),
    .tr_req(tr_req),
    .tr_write(tr_write),
    .tr_table(tr_table),
    .tr_addr(tr_addr),
    .tr_wdata(tr_wdata),
    .tr_ack(tr_ack),
    .tr_rdata(tr_rdata),
    .tr_busy_drop(tr_busy_drop),
    .tr_reset_drop(tr_reset_drop),
    .trig_early(trig_early),
    .fifo_ovf(fifo_ovf),
    .pass_busy(pass_busy),
    .meas_busy(meas_busy),
    .res_write(res_write),
    .res_info(res_info),
    .res_dist(res_dist),
    .res_rate(res_rate),
    .res_peak(res_peak),
    .res_level(res_level),
    .res_phase(res_phase),
    .res_cycles(res_cycles),
    .irq(irq),
    .fault(fault)
  );

endmodule
