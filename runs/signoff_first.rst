First whole sign-off run
========================

We ran ``signoff run`` whole, with eight cores, on the routed database of
commit 6d46b41 (before the shift-mode echo_clk change), through a scratch
copy of the configuration whose ``def`` named ``build/route/epu_chip.def``.
No GDS existed yet, and the copy ran outside the checkout's usual place,
so lock was not compared. It took 13.5 minutes.

=========================================  =======================================
Result                                     Checks
=========================================  =======================================
PASS                                       design, bench, coverage, mutants,
                                           gatesim, size, equiv, rtl, structure,
                                           crossings, placement, macros, grid,
                                           antenna, power, ir, parasitics, corners,
                                           clocks, electrical, sdc, constrained,
                                           exceptions, goals
FAIL                                       slack (shift mode, echo_clk),
                                           routing (top_layer)
ERROR                                      drc, lvs (no GDS), record (no
                                           runs/signoff.csv yet)
=========================================  =======================================

Lines from the report::

    fail output_setup/shift/slow_1p08V_125C: -4.2333 ns (at least 0),
         u_core.u_clk_rst.echo_clk_out$_DFF_NN0_/Q to echo_clk
    fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at
         105.000 524.000 um, adc_data[0] on TopMetal2 ...

The shift-mode miss came from the echo_clk register, which fired on the
falling core_clk edge in test mode too, leaving 5 ns of the 50 ns period
for the tree, the register and a pad into 10 pF. The register now takes
the rising edge in test mode through a clock mux of its own (commit
bce1c9a), and the func-mode waveform is unchanged.

The top_layer item counts every port net, and the kit's pad cells draw
their pad pin on Metal2 to TopMetal2, so no layout with these pads can
pass it. No signal wire is routed above Metal5: the report's
wire_length_TopMetal1_um and wire_length_TopMetal2_um are 0, and
``scripts/signal_layers.py`` on the routed DEF finds signal wires on
Metal1 to Metal5 only. The item is listed in ``signoff/pending`` with a
``tool:`` reason, and the script stands in.

================================  ============  ============
Figure                            Value         Limit
================================  ============  ============
Setup, func, every corner         0.000 ns      >= 0
Hold, worst (fast corner)         +0.048 ns     >= 0
Setup, shift, slow                -4.233 ns     >= 0
core_clk mean arrival, slow       2.77 ns
Workload power (pass window)      86.3 mW
Static drop, worst rail           4.93 mV       19.2 mV
Utilization                       53.9%         53%
Measurement cycles                16,520        20,000
Lines, branches covered           99.5%, 98.8%  90%
Mutants caught                    90%, 85%      85%, 70%
================================  ============  ============

The zero setup slack in func mode is a scan lockup latch behind the
echo_clk register that borrows time; the worst register end has
+0.32 ns. The power is the typical corner's over the 165.2 us of one pass
with the next chirp under it, and 41.7 mW of it is the macros'.
