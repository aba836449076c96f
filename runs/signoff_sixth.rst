Sixth whole sign-off run: pad links as fingers, extra DRC rules
===============================================================

``make signoff`` ran on a clean checkout of commit 208df8c
(``git worktree add``), with an empty build folder and the default four
threads. It rebuilt the chip from the committed files (synthesis,
floorplan, grid, placement, clock tree, routing, the ECO, GDS with seal
ring and fill, and the hand-off views), ran ``signoff run
signoff/epu_chip.toml`` whole with the command's version 1.6d, and then
every own check. It started at 13:31:11 and ended at 16:39:22 UTC on
2026-12-26, 3 hours 8 minutes, of which the drc check took 10,657 s (the
density rules on one core, beside the extra rules).

What changed since sign-off 5
-----------------------------

- The supply pad links are drawn as fingers of about 22 um
  (``flow/pdn.tcl``, commit 09f71d9), since the kit's extra rules found 14
  Slt.c markers on the release layout's links (``drc_extra_release.rst``).
  The feed points of ``[power.sources]`` moved to each link's middle
  finger.
- The configuration runs the kit's extra DRC rules (commit 208df8c).
- The bench's modes run measures the quiet scene, which reaches the
  curve's clamp to zero (``coverage_quiet.rst``).

The synthesized netlist, the hand-off netlists and the LEF are byte for
byte sign-off 5's. The final DEF differs from sign-off 5's only in its
SPECIALNETS and in the TopVia2 array definitions that the links use:
every cell, pin and signal wire is where it was. The extraction moved the
wire capacitance by under 0.1 fF at each corner, and the worst slacks by
under 0.5 ps.

Verdict
-------

The verdict was SIGNOFF OPEN (exit 0): 29 checks passed, routing is open
on its ``tool:`` row, and nothing failed. drc now ran 863 of the kit's
rules, the extra ones included, against 591 in sign-off 5, and counted no
marker.

=========================================  =======================================
Result                                     Checks
=========================================  =======================================
PASS                                       lock, design, bench, coverage, mutants,
                                           gatesim, size, equiv, rtl, structure,
                                           crossings, placement, macros, grid,
                                           antenna, power, ir, drc, lvs,
                                           parasitics, corners, slack, clocks,
                                           electrical, sdc, constrained,
                                           exceptions, goals, record
OPEN                                       routing (top_layer, a ``tool:`` row)
N/A                                        frozen, rebuilt, levels, faults
=========================================  =======================================

Lines from the log (``build/signoff/run.log``)::

    PASS  slack        42 of 42 items passed, 638 s
    PASS  bench        16 of 16 items passed, 645 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    OPEN  routing      4 of 5 items passed, 738 s
    PASS  rtl          7 of 7 items passed, 771 s
            note: not a full proof: 484 of 15360 compare points rest on 20000 random cycles (u_core.u_fft.u_butterfly.im_high[10], ...)
    PASS  lvs          26 of 26 items passed, 1421 s
    PASS  power        5 of 5 items passed, 1641 s
    PASS  ir           2 of 2 items passed, 1834 s
    PASS  gatesim      22 of 22 items passed, 4499 s
    PASS  mutants      2 of 2 items passed, 5012 s
    PASS  drc          3 of 3 items passed, 10657 s
            note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=1.0621e+07 cell_area_um2=6.19e+05 wire_length_um=2.5949e+06 power_mw=86.194 period_ns=10 setup_slack_ns=0 hold_slack_ns=0.075839 ...
    SIGNOFF OPEN epu_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The drc item of sign-off 5 that said "the kit's extra rules were not
run" is gone. The deck parts took from 4.7 minutes (main, front end) to
57 minutes (extra rules, front end), and the density rules 2 hours 29
minutes.

Figures that moved
------------------

=============================  ==========================  ==========================
Figure                         Sign-off 5                  Sign-off 6
=============================  ==========================  ==========================
VDD drop at 1 x (ir)           4.93 mV (0.41%)             5.23 mV (0.44%)
VSS drop at 1 x (ir)           5.53 mV (0.46%),            5.83 mV (0.49%),
                               clk_delay_119               clk_branch_pass
Worst hold (shift, fast)       +0.075852 ns                +0.075839 ns
Branches covered               598 of 604                  599 of 604
Bench run time                 47 s                        43 s
TopMetal2 current density,     9.0% (VSS)                  13.4% (VSS), 12.8% (VDD)
1.25 x
TopMetal1 current density,     17.2% (VDD)                 13.3% (VSS)
1.25 x
=============================  ==========================  ==========================

The links are narrower (23 to 53 um of metal against 40 to 67 um), so the
drop grew by 0.3 mV on each rail and the current density in the links by
a few points. The power figures agree with sign-off 5's to within 1e-6
mW, the wire capacitance within 0.1 fF at each corner and the slack items
within 0.5 ps, and every other figure of the report is equal.

Own checks
----------

=======================  ======  ==============================================
Check                    Result  Figure
=======================  ======  ==============================================
scan-shift               PASS    4 chains, 1,089 bits each, 0 mismatches
reset-xcheck             PASS    9 control outputs known from 200 to 5,200 ns
clock-check              PASS    insertion 2.914 ns from the pad, skew 0.430 ns
                                 (slow)
tm2-spacing              PASS    no pair of 153 wide TopMetal2 shapes too close
current-density          PASS    44.1% of the DC limit at 1.25 x, an estimate
floorplan-check          PASS    utilization 53.6%, 4,099 scan flops
signal-layers            PASS    42,829 routed signal nets on Metal1 to Metal5
=======================  ======  ==============================================

The strict antenna check ran on a build of commit 09f71d9 whose final GDS
differs from this run's only in its dates, and found no marker
(``antenna_strict.rst``).

After the run, ``make ir-picture``, ``make power-split``, ``make
final-picture`` and ``make timing-report TIMING_COMMIT=208df8c`` ran on
its folder. ``runs/ir_vdd.png`` and ``runs/layout.png`` are this run's, the
power split is sign-off 5's to the 0.01 mW, and ``doc/timing.rst``
changed in one figure (echo_clk setup at the fast corner, 25.441 ns
against 25.440 ns). The routing check of this run failed top_layer on the same 54 port
shapes as sign-off 5.

Afterwards ``signoff run signoff/epu_chip.toml --only routing --out
build/signoff-route6`` ran once more on this run's layout, with the
command's version 1.6d, to try the ``tool:`` row again. It took 164 s and
failed top_layer as before::

    OPEN  routing      4 of 5 items passed, 164 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, adc_data[0] on TopMetal2 at 105.000 646.000 um, ... and 49 more
