Eighth whole sign-off run: the chain ends' layout against its new record
========================================================================

``make signoff`` ran on a clean checkout of commit 89000a7 (``git worktree
add``), with an empty build folder and the default four threads. It
rebuilt the chip from the committed files to GDS with seal ring and fill,
ECO included, wrote the hand-off views, ran ``signoff run
signoff/epu_chip.toml`` whole with the command's version 1.6d, and then
every own check. It started at 00:21:59 and ended at 01:57:44 UTC on
2026-12-27, 1 hour 36 minutes. Synthesis and the layout stages took
5 minutes, the sign-off command 90 minutes, nearly all of them in the drc
check, and the own checks 39 s.

What changed since sign-off 7
-----------------------------

No build input changed. Between commit 6a2a01b of sign-off 7 and commit
89000a7 only the README, the documents under ``doc/``, the run records
under ``runs/`` and ``tb/README.rst``, ``tools/README.rst`` and
``tools/logs/`` changed. Among the run records, ``runs/signoff.csv`` now
holds the figures recorded from sign-off 7's layout, which the record
check compares with.

The layout is sign-off 7's as far as it was compared here. Sign-off 7's
build folder no longer exists, so the files could not be compared byte for
byte. What was compared:

- every figure of the record check equals the recorded one to the six
  digits of ``runs/signoff.csv`` (power 79.9055 mW, wire length
  2,508,850 um, cell area 617,310 um2, 248 endpoints under an exception,
  hold +0.08667 ns);
- ``make final-picture`` on this run's final DEF gives a picture whose
  pixels all equal those of ``runs/layout.png`` (ImageMagick ``compare
  -metric AE``: 0);
- ``make ir-picture`` on this run's ir folder writes a
  ``runs/ir_vdd.png`` equal byte for byte to the committed one;
- ``make timing-report`` on this run's views changes only the commit named
  in ``doc/timing.rst``: every slack, path and insertion in it is
  unchanged.

Verdict
-------

The verdict was SIGNOFF OPEN: 29 checks passed, routing is open on its
``tool:`` row alone, and frozen, rebuilt, levels and faults had nothing to
judge. No check failed.

=========================================  =======================================
Result                                     Checks
=========================================  =======================================
PASS                                       lock, design, size, structure, equiv,
                                           antenna, placement, crossings, grid,
                                           bench, parasitics, electrical, slack,
                                           corners, coverage, constrained,
                                           clocks, sdc, exceptions, power, rtl,
                                           lvs, macros, ir, gatesim, mutants,
                                           drc, goals, record
OPEN                                       routing (top_layer, a ``tool:`` row)
N/A                                        frozen, rebuilt, levels, faults
=========================================  =======================================

Lines from the log (``build/signoff/run.log``)::

    PASS  bench        16 of 16 items passed, 254 s
    PASS  slack        42 of 42 items passed, 348 s
    OPEN  routing      4 of 5 items passed, 397 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, ... and 49 more [open: tool: the check counts the chip's port shapes as nets above Metal5; ...]
    PASS  power        5 of 5 items passed, 408 s
    PASS  rtl          7 of 7 items passed, 516 s
            note: not a full proof: 485 of 15360 compare points rest on 20000 random cycles (u_core.u_fft.u_butterfly.im_high[10], ...)
    PASS  lvs          26 of 26 items passed, 913 s
    PASS  ir           2 of 2 items passed, 2212 s
    PASS  gatesim      22 of 22 items passed, 2562 s
    PASS  mutants      2 of 2 items passed, 2816 s
            note: survivor 24 (all): rtl/clock_mux.sv:9: ...
            note: survivor 25 (all): rtl/epu_core.sv:133: u_core.u_clk_rst.gate_acc_en stuck at 1
            note: survivor 91 (control): rtl/sequencer.sv:117: u_core.u_seq.load_start is never reset
    PASS  drc          3 of 3 items passed, 5426 s
            note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN epu_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The routing check's top_layer item was tried again in this run, with
version 1.6d, and failed on the same 54 port shapes at the bond pads as in
sign-offs 5, 6 and 7. It stays a ``tool:`` row in ``signoff/pending``, and
the own signal-layers check stands in.

The command's notes on closing changed later, with its version still
1.6d, so the routing check ran once more alone on this run's layout
(``signoff run signoff/epu_chip.toml --only routing --out
build/signoff-routing-s11``, 101 s). It failed in the same way::

    OPEN  routing      4 of 5 items passed, 101 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, ...
    figures: wire_length_um=2.5089e+06

The same notes say that a timing view written with several corners
loaded gets the slow corner's delays. The views of this run were written
one corner a session, and their echo_data[0] cell_rise tables start at
6.47 ns in the slow view, 3.91 ns in the typical and 2.65 ns in the fast.

Run times
---------

The bench's eleven runs took 21.6 s together (the bench check's
``rtl_simulation_s``), and the command made no note on their time, where
sign-offs 6 and 7 noted 43 s and 50 s against its 40 s mark. The drc check
took 5,426 s against 12,183 s in sign-off 7 on the same layout. The
strict antenna check ran beside it from 01:31 UTC on four threads, as it
had beside sign-off 7's; no CI run shared the machine this time. Why the
drc check took less than half the time was not looked into further.

Own checks
----------

=======================  ======  ==============================================
Check                    Result  Figure
=======================  ======  ==============================================
scan-shift               PASS    4 chains, 1,089 bits each, 0 mismatches
reset-xcheck             PASS    9 control outputs known from 200 to 5,200 ns
clock-check              PASS    insertion 2.893 ns from the pad, skew 0.406 ns
                                 (slow)
tm2-spacing              PASS    no pair of 153 wide TopMetal2 shapes too close
current-density          PASS    43.2% of the DC limit at 1.25 x, an estimate
floorplan-check          PASS    utilization 53.6%, 4,099 scan flops
signal-layers            PASS    42,711 routed signal nets on Metal1 to Metal5
=======================  ======  ==============================================

The summary's line for clock-check shows the log's last line, ``touch
build/clock_check/passed``; its figures are the log's lines above it.

Beside the run, on copies of its outputs in a second checkout of the same
commit (``/var/cache`` folder of its own):

- ``make equivalence EQUIV_STAGE=final`` on this run's hand-off netlist
  (``build/views/epu_chip.v``) proved it equal to the RTL in 12 s, with
  none of 23,605 compare points left open (``equivalence_final.rst``).
- ``scripts/antenna_strict.sh`` with four threads on this run's
  ``build/final/epu_chip.gds`` found no marker in the deck's 31 rules, in
  52 minutes (``antenna_strict.rst``).

After the run, ``make ir-picture``, ``make power-split``, ``make
final-picture`` and ``make timing-report TIMING_COMMIT=89000a7`` ran on
its outputs. The power split is 32.00 mW in the standard cells, 41.69 mW
in the SRAMs (36.55 mW of it in the four FFT banks) and 6.21 mW in the
pads, 79.91 mW in all.

Figures
-------

=============================  ==========================
Figure                         Sign-off 8
=============================  ==========================
Power over the pass (power)    79.91 mW
Worst hold (shift, fast)       +0.0867 ns
Worst hold (func, fast)        +0.1074 ns
Setup, shift (slow)            +20.26 ns
VDD drop at 1 x (ir)           5.07 mV (0.42%)
VSS drop at 1 x (ir)           5.59 mV (0.47%)
Metal1 current density, 1.25x  43.2% (VSS)
core_clk insertion (slow)      2.893 ns
core_clk skew (slow)           0.406 ns
Wire length (routing)          2,508,850 um
Vias                           294,337
Cell area                      617,310 um2
Bench run time                 21.6 s
=============================  ==========================

Every figure but the bench time equals sign-off 7's. Release 1.2 has this
run's layout and figures.
