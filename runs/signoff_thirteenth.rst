Thirteenth whole sign-off run: the layout of the mended RTL
===========================================================

``make signoff`` ran on a clean checkout of commit 71ebe38 (``git worktree
add``), with an empty build folder and the default four threads. It
rebuilt the chip from the committed files to GDS with seal ring and fill,
ECO included, wrote the hand-off views, and started ``signoff run
signoff/epu_chip.toml`` whole with the command's version 1.6d, after which
it ran every own check. It started at 20:20:41 UTC on 2026-12-27 and ended
at 23:59:56, 3 hours 39 minutes, with SIGNOFF FAIL. Synthesis, the layout
stages and the views took 16 minutes. The strict antenna check, CI twice
and the byte comparisons below shared the machine for parts of the run.

What changed since sign-off 12
------------------------------

Commit 71ebe38 holds the mended ring port and sequencer, the bench's new
reset tests, the ECO's setup margin of 0.05 ns and the figures recorded
from this layout (``reset_faults.rst``). Every stage from synthesis on ran
anew.

Same layout as the record
-------------------------

The record's figures came from a build of the same inputs in another
checkout. Its files and this run's were compared byte for byte: the
netlist after synthesis, the ECO and final DEFs, the hand-off netlist,
LEF, Liberty, SDC and the SPEF of each corner are equal, and the final
GDS has the same 10,639,332 records, of which only the date stamps of
607 differ. ``runs/layout.png`` is drawn from that final DEF.

Verdict
-------

``SIGNOFF FAIL epu_chip (not signed off): 28 passed; failed: drc; open:
routing``. The drc check ended in an error: the kit's density deck, which
runs on one core, had not finished after 180 minutes, the time-out that
the default patience of 3 gives it, and the command stopped it. Its log
ends in rule M2Fil.h (Metal2 coverage over 800 x 800 um windows), begun
at 23:51, with the rest of the window rules of Metal2 to Metal5, the
TopMetal rules and the slit rules still to come. Its rules over the whole
die and over windows had taken 7 to 27 minutes each from Activ to Metal1.
The same deck ended inside the time-out in sign-offs 5 to 12; in
sign-off 9, with no other run on the machine, the whole drc check took
101 minutes. The drc check's two items on the GDS against the database
passed, and with the deck stopped the check judged no rule. Routing is
open on its ``tool:`` row alone, and every other check passed, goals and
record included.

When the work stopped at 00:18 this record said that the run was still
in M2Fil.h. That was a misreading of the density log, whose last line is
from 23:51: the command had stopped the deck at 23:58 and ended.

Lines from the log (``build/signoff/run.log``)::

    PASS  bench        16 of 16 items passed, 756 s
            note: the runs took 73 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 1171 s
    OPEN  routing      4 of 5 items passed, 1189 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, adc_data[0] on TopMetal2 at 105.000 646.000 um, adc_data[1 ...
    PASS  slack        42 of 42 items passed, 1316 s
    PASS  power        5 of 5 items passed, 1495 s
    PASS  rtl          7 of 7 items passed, 5038 s
    PASS  lvs          26 of 26 items passed, 5319 s
    PASS  ir           2 of 2 items passed, 5578 s
    PASS  gatesim      22 of 22 items passed, 7500 s
    PASS  mutants      2 of 2 items passed, 8301 s
    ERROR drc          2 of 3 items passed, 12147 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/density.log
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL epu_chip (not signed off): 28 passed; failed: drc; open: routing; not applicable: frozen, rebuilt, levels, faults

The top_layer item failed on the same 54 port shapes at the bond pads as
in sign-offs 5 to 12, and stays a ``tool:`` row in ``signoff/pending``.
The mutants check names the same four survivors by place as before, now
numbered 24, 25, 92 and 96 (``tb/README.rst``). The rtl check leaves 472
of its 15,363 compare points on random cycles, against 485 of 15,360 in
sign-off 12, all in the butterfly. The bench's runs took 73 s together,
and the check noted that this is over the 40 s beyond which gatesim and
mutants slow down. They took 22.5 s in sign-off 12. The new reset tests
add about a tenth to the simulated time, and the rest is the speed and load of this
machine, on which, with other jobs running, the runs took 57.6 s one at
a time before the tests were added.

Own checks
----------

``make signoff`` ran the own checks after the command, with the scripts
of commit 71ebe38. Six passed and floorplan-check failed::

    floorplan-check   FAIL  check_floorplan: 2 faults

    FAIL scan: chain 1 does not reach scan_out[1] after 1023 flops
    FAIL scan: 2 scan flops lie on no chain, such as u_core.u_clk_rst.u_core_reset.stage1$_DFF_PN0_

That script followed a chain through the last buffer on a net, not
through the whole buffer tree, and lost chain 1 at the fanout buffers of
``u_seq.fft_start``; commit f65daf2 mends it (``reset_faults.rst``). With
the mended script, all seven own checks passed in 71 s on the checkout
where the record's layout was built, whose layout files equal sign-off
13's byte for byte, against sign-off 13's folder (``make own-checks
SIGNOFF_DIR=``)::

    scan-shift        PASS  scan shift: PASS, 4 chains
    reset-xcheck      PASS  reset xcheck: PASS, 9 control outputs known from 200.0 ns to 5200.0 ns
    clock-check       PASS  PASS clock check fast
    tm2-spacing       PASS  tm2_spacing: PASS
    current-density   PASS  current density: PASS, 0 over the limit or unread
    floorplan-check   PASS  check_floorplan: PASS
    signal-layers     PASS  signal layers: PASS, 43470 routed signal nets, all on Metal1, Metal2, Metal3, Metal4, Metal5

Figures
-------

==============================  ==================  ==================
Figure                          Sign-off 8          Sign-off 13
==============================  ==================  ==================
Power over the pass             79.91 mW            80.25 mW
Worst hold (shift, fast)        +0.0867 ns          +0.0319 ns
Worst hold (func, fast)         +0.1074 ns          +0.1035 ns
Setup, shift (slow)             +20.26 ns           +20.38 ns
VDD drop at 1 x (ir files)      5.07 mV (0.42%)     5.78 mV (0.48%)
VSS drop at 1 x (ir files)      5.59 mV (0.47%)     5.42 mV (0.45%)
Metal1 current density, 1.25x   43.2% (VSS)         38.8% (VSS)
core_clk insertion (slow)       2.893 ns            2.929 ns
core_clk skew (slow)            0.406 ns            0.487 ns
Wire length                     2,508,850 um        2,594,200 um
Cell area                       617,310 um2         625,059 um2
Bench run time                  21.6 s              73 s
==============================  ==================  ==================

Slack, power, wire length and cell area are sign-off 13's
(``report.json``), and equal those of the record run of
``reset_faults.rst`` on the same layout. The drops are the worst pins of
sign-off 13's ir voltage files. After the run's ir check, ``make
ir-picture`` and ``make power-split`` ran on its folder, and ``make
final-picture`` and ``make timing-report TIMING_COMMIT=71ebe38`` on the
equal build. The power split is 32.27 mW in the standard cells, 41.76 mW
in the SRAMs (36.62 mW of it in the four FFT banks) and 6.21 mW in the
pads, 80.25 mW in all.

Not done
--------

The drc check judged no rule of this layout, and the levels and faults
checks had nothing to judge. The next whole ``make signoff`` runs with
patience 4 in the configuration, which gives the density deck 240
minutes, and with the machine to itself.
