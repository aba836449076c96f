EPU units and their connections
===============================

These notes fix the RTL hierarchy, the ports of every unit and the timing of
the handshakes between them. The arithmetic is in ``specification.rst`` and
the pins and registers in ``interface.rst``.

Conventions
-----------

- ``W`` is ``epu_pkg::FFT_WIDTH``. Every unit that carries FFT data has
  ``parameter int W = epu_pkg::FFT_WIDTH``; epu_core passes no override.
- Every unit has ``clk`` and ``rst_n``. ``rst_n`` is the domain's reset from
  its synchroniser: asserted at once, released on the clock. Processing units
  also have ``clear``, the synchronous soft reset (``CTRL.PROC_RST``), which
  returns them to idle in one cycle. Registers that drive SRAM pins are
  cleared by ``clear`` and by ``rst_n`` through the same synchronous path
  where possible; their enables must be low one cycle after either.
- ``start`` and ``done`` are one-cycle pulses. ``done`` follows the unit's
  last SRAM write, presented at the wrapper, so a unit started in the cycle
  after ``done`` reads the written data.
- SRAM wrappers sample their inputs at the rising edge that ends the request
  cycle t and register DOUT at the next edge, so read data is usable in cycle
  t + 2 ("latency 2"). Requests should come from flip-flops or a shallow mux
  of them.
- An FFT point in a bank word is ``{im, re}`` with each part sign-extended to
  32 bits (re in bits 31:0).

Hierarchy
---------

=================  =================  ============  ===================================
Instance           Module             Clock         Contents
=================  =================  ============  ===================================
epu_chip           epu_chip                         76 pads around u_core
u_core             epu_core                         the units below
u_clk_rst          clk_rst            all           clock muxes, divider, echo_clk
                                                    register, clock gates, reset
                                                    synchronisers
u_capture          adc_capture        adc           input registers and framing
u_fifo             sample_fifo        adc, core     8-word Gray FIFO, soft-reset
                                                    handshake, status pulses
u_acc              accumulator        core (gated)  u_acc0 to u_acc3 (acc_ram)
u_load             window_load        core (gated)
u_fft              fft_engine         core (gated)  u_bank0 to u_bank3 (bank_ram),
                                                    butterfly
u_post             spectrum_post      core (gated)  split, log, map, curve write
u_select           echo_select        core (gated)
u_track            phase_tracker      core (gated)  CORDIC, alpha-beta
u_seq              sequencer          core          pass control, setup copies, record
u_tables           table_arb          core          u_win, u_twid, u_map, u_curve
                                                    (table_ram), arbitration
u_stream           echo_stream        core, echo    curve read-out, echo_div registers
u_ring             ring_port          ring          serial frame, ring half of the
                                                    handshake
u_bridge           ring_bridge        core          core half of the handshake
u_regs             regs               core          register file, status, record
                                                    buffer, irq, fault
=================  =================  ============  ===================================

Cell wrappers: ``sync2`` (two-flop synchroniser), ``reset_sync``,
``clock_gate`` (sg13g2_slgcp_1), ``clock_mux`` (sg13g2_mux2_1),
``pulse_sync`` (toggle pulse crossing). The macro wrappers ``acc_ram``,
``bank_ram`` and ``table_ram`` tie the BIST inputs low, A_DLY and B_DLY
high and every bit-mask bit high.

Memory wrappers
---------------

::

    module acc_ram (clk, rd_en, rd_addr[9:0], rd_data[31:0],
                    wr_en, wr_addr[9:0], wr_data[31:0]);
        // RM_IHPSG13_2P_1024x32_c2_bm_bist u_mem: port A reads, port B writes
        // assertion: never rd_en && wr_en && rd_addr == wr_addr

    module bank_ram (clk, men, wen, addr[9:0], wdata[63:0], rdata[63:0]);
        // RM_IHPSG13_1P_1024x64_c2_bm_bist u_mem

    module table_ram (clk, men, wen, addr[9:0], wdata[31:0], rdata[31:0]);
        // RM_IHPSG13_1P_1024x32_c2_bm_bist u_mem

Unit ports
----------

Widths in brackets; every signal is ``logic``. Outputs are registered
unless stated.

adc_capture (adc_clk)::

    clk, rst_n, clear           clear: soft reset, already synchronised to adc_clk
    adc_data[15:0], chirp_trig  from the pads; registered at once
    wr_en, wr_data[16:0]        FIFO write, {start_of_chirp, sample}
    wr_full                     FIFO full (write side)
    trig_early, fifo_ovf        one-cycle pulses on adc_clk

sample_fifo (adc_clk and core_clk)::

    wr_clk, wr_rst_n, rd_clk, rd_rst_n
    clear_req                   core: CAP_RST or PROC_RST, level
    wr_clear                    adc: clear_req synchronised, to adc_capture
    wr_en, wr_data[16:0], wr_full
    rd_valid, rd_data[16:0]     show-ahead head word; rd_valid low while either
                                half is in reset
    rd_pop
    wr_trig_early, wr_fifo_ovf  adc pulses in
    rd_trig_early, rd_fifo_ovf  core pulses out

accumulator (core_clk, gated)::

    clk, rst_n, clear, abort    abort: CAP_RST, level, core domain
    enable, chirps_m1[5:0]      live CTRL.ENABLE and SETUP.CHIRPS
    fifo_valid, fifo_data[16:0], fifo_pop
    meas_start                  pulse: first sample of a measurement accepted
    meas_done                   pulse: last write of the measurement presented
    meas_busy                   level
    load_started                pulse from window_load; after meas_done no word
                                is popped until it has come
    ld_rd_en                    Load's reads of port A, all four banks
    ld_rd_addr[3:0][9:0]        one address per bank
    ld_rd_data[3:0][31:0]       latency 2

window_load (core_clk, gated)::

    clk, rst_n, clear
    start, done
    started                     pulse in the cycle the first ACC read is issued
    first_shift[1:0]            block shift for FFT pass 1, valid with done
    ld_rd_en, ld_rd_addr[3:0][9:0], ld_rd_data[3:0][31:0]
    win_rd_en, win_rd_addr[9:0], win_rd_data[31:0]
    pt_we                       pair-0 write of two points
    pt_idx_a[10:0], pt_re_a[W-1:0], pt_im_a[W-1:0]     point k
    pt_idx_b[10:0], pt_re_b[W-1:0], pt_im_b[W-1:0]     point 2047 - k

fft_engine (core_clk, gated)::

    clk, rst_n, clear
    pt_we, pt_idx_a, pt_re_a, pt_im_a, pt_idx_b, pt_re_b, pt_im_b
    start, first_shift[1:0], done
    exponent[4:0]               E, valid from done until the next start
    tw_rd_en, tw_rd_addr[9:0], tw_rd_data[31:0]        TWID, latency 2
    pr_en, pr_idx[10:0]         read of pair 1 at storage index pr_idx
    pr_re[W-1:0], pr_im[W-1:0]  latency 3

spectrum_post (core_clk, gated)::

    clk, rst_n, clear
    start, done
    exponent[4:0], chirps_m1[5:0], map_en      pass setup
    pr_en, pr_idx[10:0], pr_re, pr_im           through fft_engine
    tw_rd_en, tw_rd_addr[9:0], tw_rd_data[31:0]
    map_rd_en, map_rd_addr[9:0], map_rd_data[31:0]
    curve_we, curve_addr[9:0], curve_wdata[31:0]
    bin_valid, bin_k[10:0], bin_l[15:0], bin_m[15:0], bin_re[W:0], bin_im[W:0]
                                one bin every two cycles, k = 0 to 2047 in order

echo_select (core_clk, gated)::

    clk, rst_n, clear
    start                       pulse before bin 0
    bin_valid, bin_k, bin_l, bin_m, bin_re, bin_im
    threshold[15:0], largest    pass setup
    done                        pulse once the peak is interpolated
    found, peak_k[10:0], peak_pos[19:0], peak_l[15:0], peak_m[15:0],
    peak_re[W:0], peak_im[W:0]  valid from done until the next start

phase_tracker (core_clk, gated)::

    clk, rst_n, clear
    start, found, peak_k[10:0], peak_pos[19:0], peak_re[W:0], peak_im[W:0]
    phase_scale[15:0], alpha[15:0], beta[15:0]  pass setup
    done
    distance[31:0], rate[31:0], phase[15:0], phase_step[15:0], seeded
                                valid from done until the next start

sequencer (core_clk)::

    clk, rst_n, clear
    enable, chirps_m1, threshold, map_en, largest, stream_en,
    phase_scale, alpha, beta    live setup from regs
    meas_start, meas_done       from the accumulator
    pass copies of the setup    to post, select and tracker
    load_start, load_done, load_shift[1:0]
    fft_start, fft_first_shift[1:0], fft_done, fft_exponent[4:0]
    post_start, post_done, select_start, select_done, track_start, track_done
    select and tracker results
    res_write                   pulse: new record
    res_info[31:16], res_dist, res_rate, res_peak, res_level, res_phase,
    res_cycles[15:0]            the record, valid with res_write
    stream_start                pulse when STREAM_EN and the stream is idle
    stream_busy
    pass_busy
    gate_pass_en, gate_acc_en   clock gate enables

table_arb (core_clk)::

    clk, rst_n, clear, pass_busy
    win_rd_en, win_rd_addr, win_rd_data                 latency 2
    tw_fft_en, tw_fft_addr, tw_post_en, tw_post_addr, tw_rd_data   latency 2
    map_rd_en, map_rd_addr, map_rd_data                 latency 2
    curve_we, curve_addr, curve_wdata                   always wins
    cs_req, cs_addr[9:0], cs_gnt, cs_rdata[31:0]        stream; data 2 cycles
                                                        after the granted cycle
    tr_req, tr_write, tr_table[1:0], tr_addr[9:0], tr_wdata[31:0]
    tr_ack, tr_rdata[31:0], tr_busy_drop, tr_reset_drop  ring table access; the
                                                        request is held until tr_ack

echo_stream (core_clk and echo clock)::

    clk, rst_n, clear, start, busy
    div_phase                   from clk_rst: high in the core cycle that ends
                                with a rising edge of the echo clock
    cs_req, cs_addr, cs_gnt, cs_rdata
    echo_clk_int, echo_rst_n    the echo clock (echo_div, or core_clk in test mode)
    echo_data[15:0], echo_valid registered on echo_clk_int, to the pads

ring_port (ring_clk)::

    clk, rst_n
    ring_sel, ring_in, ring_out
    req_toggle, req_write, req_addr[6:0], req_wdata[31:0]   held while pending
    ack_toggle, ack_rdata[31:0]  from the core, synchronised here

ring_bridge (core_clk, rst_n only)::

    clk, rst_n
    req_toggle, req_write, req_addr, req_wdata               from ring_port
    ack_toggle, ack_rdata                                    to ring_port
    reg_req, reg_write, reg_addr[6:0], reg_wdata[31:0]       pulse to regs
    reg_ack, reg_rdata[31:0]                                 pulse from regs

regs (core_clk, rst_n only)::

    clk, rst_n
    reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata
    enable, proc_rst, cap_rst, map_en, stream_en, largest
    chirps_m1, threshold, phase_scale, alpha, beta
    tr_req, tr_write, tr_table, tr_addr, tr_wdata, tr_ack, tr_rdata,
    tr_busy_drop, tr_reset_drop
    trig_early, fifo_ovf         core pulses
    pass_busy, meas_busy
    res_write, res_info[31:16], res_dist, res_rate, res_peak, res_level,
    res_phase, res_cycles
    irq, fault

clk_rst::

    core_clk, adc_clk, ring_clk, rst_n, test_mode, scan_en   from the pads
    clk_core                    core clock root
    clk_adc, clk_ring, clk_echo each on core_clk in test mode
    echo_clk_out                to the echo_clk pad, from a falling-edge register
    div_phase                   core-domain flag, see echo_stream
    gate_pass_en, gate_acc_en   from the sequencer
    clk_pass, clk_acc           gated clocks (open on scan_en)
    rst_core_n, rst_adc_n, rst_ring_n, rst_echo_n
                                synchronised, bypassed in test mode

Pass sequence
-------------

The sequencer runs the pass as: load_start, load_done, fft_start (with
load_shift as first_shift), fft_done, post_start together with
select_start, post_done, select_done, track_start, track_done, res_write.
It raises gate_pass_en two cycles before load_start and drops it two cycles
after track_done. gate_acc_en is high while ENABLE, a measurement or the
Load step is active, and during clear.

The cycle count in RES_CYCLES runs from meas_done to res_write.
