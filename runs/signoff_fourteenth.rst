Fourteenth whole sign-off run: the mended RTL's layout, drc ended
=================================================================

``make signoff`` ran on a clean checkout of commit 7d81eb7 (``git worktree
add``), with an empty build folder and the default four threads. It
rebuilt the chip from the committed files to GDS with seal ring and fill,
ECO included, wrote the hand-off views, ran ``signoff run
signoff/epu_chip.toml`` whole with the command's version 1.6d, and then
every own check. It started at 00:33:13 and ended at 04:43:17 UTC on
2026-12-28, 4 hours 10 minutes. Synthesis, the layout stages and the views
took 15 minutes, and the sign-off command 3 hours 55 minutes, almost all
of it in the drc check. CI ran once on commit 27560a4 in the first 14
minutes (passed); nothing else ran on the machine after that but a
10-minute timing of the slit rules' sizing on sign-off 13's GDS (below).

What changed since sign-off 13
------------------------------

Commit 7d81eb7 sets ``patience = 4`` in ``signoff/epu_chip.toml``, which
gives every tool of the command four times its base time-out, 240 minutes
for a KLayout deck in place of the 180 that the default of 3 gave. The
commits between 71ebe38 (sign-off 13) and 7d81eb7 mend the own floorplan
check (f65daf2) and change records and documents. No build input of the
layout changed.

Same layout as sign-off 13
--------------------------

Sign-off 13's build folder was still at hand, so the files were compared
byte for byte: the netlist after synthesis, the ECO and final DEFs, the
hand-off netlists, LEF, both modes' SDC and each corner's SPEF and
Liberty are equal. The final GDS has the same 10,639,332 records as
sign-off 13's, of which only the date stamps of 607 differ. The ir check's
voltage files of both rails are equal, and ``make ir-picture`` drew
``runs/ir_vdd.png`` again with the same bytes.

Verdict
-------

``SIGNOFF OPEN epu_chip (not signed off): 29 passed; open: routing; not
applicable: frozen, rebuilt, levels, faults``. No check failed. Routing is
open on its ``tool:`` row in ``signoff/pending`` alone; its top_layer item
failed on the same 54 port shapes at the bond pads as in sign-offs 5 to
13. The report's figures equal sign-off 13's, all 96 of them but the
bench's run time (47.7 s against 73.2 s), and the report adds
``drc_violations`` = 0. The rtl check left 394 of its 15,363 compare
points on random cycles, against 472 in sign-off 13 on the same netlist.

Lines from the log (``build/signoff/run.log``)::

    PASS  bench        16 of 16 items passed, 286 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        42 of 42 items passed, 898 s
    PASS  coverage     3 of 3 items passed, 1041 s
    OPEN  routing      4 of 5 items passed, 1084 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, adc_data[0] on TopMetal2 at 105.000 646.000 um, ...
    PASS  rtl          7 of 7 items passed, 1132 s
            note: not a full proof: 394 of 15363 compare points rest on 20000 random cycles (u_core.u_fft.u_butterfly.im_high[10], ...
    PASS  lvs          26 of 26 items passed, 3700 s
    PASS  power        5 of 5 items passed, 5712 s
    PASS  ir           2 of 2 items passed, 6069 s
    PASS  macros       15 of 15 items passed, 6116 s
    PASS  gatesim      22 of 22 items passed, 6974 s
    PASS  mutants      2 of 2 items passed, 7441 s
    PASS  drc          3 of 3 items passed, 14071 s
            note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN epu_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The mutants check names the same four survivors, numbered 24, 25, 92 and
96 (``tb/README.rst``).

The density deck
----------------

The kit's density deck ran on one core from 01:12:28 to 04:41:57, 12,569
s by its own count (209 minutes), within the 240 minutes that patience 4
gives. Its global densities, from its log::

    Activ      Density % = 38.59%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 22.21%  [Min = 15.00%]
    Metal1     Density % = 47.09%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 38.93%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 46.62%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 47.76%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 46.81%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 47.31%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 47.99%  [Min = 25.00%,  Max = 70.00%]

It reached Metal2 five minutes ahead of sign-off 13's times (90 against
95 minutes), and M1Fil.h took 27 minutes in both. From Activ to Metal1
its rules took 13 to 27 minutes each, the window rules of Metal2 12, of
Metal3 6 and 8, and those above under 2, and the slit rules 5 minutes in
all. While it ran, the slit rules' first step (each metal sized down and
up by 17.5 um) was timed on sign-off 13's GDS beside the run, in KLayout's deep
mode on one thread, to judge whether the deck would end inside its 240
minutes: 191 s for Metal1, 106 s for Metal2, 43 s for Metal3 and under 8 s
for each layer above. On sign-off 9's machine the whole drc check took
101 minutes.

Own checks
----------

All seven passed, with the figures of sign-off 13's own checks::

    scan-shift        PASS  scan shift: PASS, 4 chains
    reset-xcheck      PASS  reset xcheck: PASS, 9 control outputs known from 200.0 ns to 5200.0 ns
    clock-check       PASS  PASS clock check fast
    tm2-spacing       PASS  tm2_spacing: PASS
    current-density   PASS  current density: PASS, 0 over the limit or unread
    floorplan-check   PASS  check_floorplan: PASS
    signal-layers     PASS  signal layers: PASS, 43470 routed signal nets, all on Metal1, Metal2, Metal3, Metal4, Metal5

Core_clk insertion at the slow corner is 2.929 ns from the pad cell's
input with 0.487 ns of skew, the worst Metal1 current density 38.8% of the
DC limit (VSS), and utilization 53.6% placed.

Figures
-------

======================================  ==========================
Figure                                  Sign-off 14
======================================  ==========================
Power over the pass (typical)           80.25 mW
Split: cells, SRAMs, pads               32.27, 41.76, 6.21 mW
Worst hold (shift, fast)                +0.032 ns
Worst hold (func, fast)                 +0.103 ns
Setup, func                             0.000 ns (latch borrows)
Setup, shift (slow)                     +20.38 ns
VDD drop at 1 x, 1.25 x                 5.78 mV (0.48%), 7.22 mV
Wire length                             2,594,197 um
Cell area                               625,059 um2
Bench run time                          47.7 s
======================================  ==========================

The drop, power split and picture come from ``make ir-picture`` and
``make power-split`` on this run's folder.

Not done
--------

Routing's top_layer item stays a ``tool:`` row. The strict antenna check
and the final equivalence step run outside ``make signoff``; they passed
before on a build equal to this layout (``antenna_strict.rst``,
``equivalence_final.rst``, ``signoff_thirteenth.rst``) and were not run
again.
