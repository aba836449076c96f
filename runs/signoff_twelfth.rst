Twelfth whole sign-off run: the repository as it stands
=======================================================

``make signoff`` ran on a clean checkout of commit a7794b2 (``git worktree
add``), with an empty build folder and the default four threads. It
rebuilt the chip from the committed files to GDS with seal ring and fill,
ECO included, wrote the hand-off views, ran ``signoff run
signoff/epu_chip.toml`` whole with the command's version 1.6d, and then
every own check. It started at 10:01:33 and ended at 11:34:36 UTC on
2026-12-27, 1 hour 33 minutes. Synthesis, the layout stages and the views
took 5 minutes, the sign-off command 88 minutes, most of them in the drc
check, and the own checks under a minute.

What changed since sign-off 11
------------------------------

Sign-off 11 ran on commit ce8bb6c. The later commits add ``make
hold-cell-need`` in ``flow/backend.mk`` with its two scripts, and change
records and documents. No stage's input changed. The run was made so that
the README's figures come from a clean checkout of the repository with
every build file as it now stands.

Same layout
-----------

Sign-off 11's build folder was still at hand, so the files were compared
byte for byte:

======================================  ======================================
File                                    Against sign-off 11
======================================  ======================================
``build/synth/epu_chip.v``              equal
``build/eco/epu_chip.def``              equal
``build/final/epu_chip.def``            equal
``build/final/epu_chip.gds``            equal but for the date stamps of its
                                        604 BGNSTR records and its BGNLIB
``build/views/epu_chip.gds``            the same
``build/views/epu_chip.v``, ``.pg.v``   equal
``build/views/epu_chip.lef``            equal
``build/views/epu_chip.*.sdc``          equal, both modes
``build/views/*.spef``, ``*.lib``       equal, all three corners
======================================  ======================================

The GDS files were compared record by record, 10,543,604 records each.
The layout picture drawn from this run's final DEF (``make
final-picture``) has the same pixels as ``runs/layout.png``.

Verdict
-------

The verdict was SIGNOFF OPEN: 29 checks passed, routing is open on its
``tool:`` row alone, and frozen, rebuilt, levels and faults had nothing to
judge. No check failed. Sorted, and with the run times and the build
folder's name taken out, the command's log equals sign-off 11's line for
line, its figures line included.

Lines from the log (``build/signoff/run.log``)::

    PASS  slack        42 of 42 items passed, 292 s
    PASS  bench        16 of 16 items passed, 333 s
    OPEN  routing      4 of 5 items passed, 376 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, ...
    PASS  power        5 of 5 items passed, 405 s
    PASS  lvs          26 of 26 items passed, 676 s
    PASS  ir           2 of 2 items passed, 819 s
    PASS  gatesim      22 of 22 items passed, 2142 s
    PASS  mutants      2 of 2 items passed, 2419 s
    PASS  drc          3 of 3 items passed, 5273 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=79.905 period_ns=10 setup_slack_ns=0 hold_slack_ns=0.08667 timed_endpoints=28965 ...
    SIGNOFF OPEN epu_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The top_layer item failed on the same 54 port shapes at the bond pads as
in sign-offs 5 to 11, and stays a ``tool:`` row in ``signoff/pending``.
The mutants check names the same four survivors as before (24, 25, 91 and
95, ``tb/README.rst``).

Own checks
----------

Every own check passed, and each log equals sign-off 11's line for line
once the build folder's path is taken out: scan-shift (4 chains),
reset-xcheck (9 control outputs known from 200 to 5,200 ns), clock-check,
tm2-spacing, current-density, floorplan-check and signal-layers (42,711
routed signal nets on Metal1 to Metal5). Their figures are those of
``runs/signoff_eleventh.rst``.

Run times
---------

Nothing else ran beside the run but two byte comparisons of its finished
layout files. Its drc check took 5,273 s, against 6,744 s in sign-off 11
and 5,350 s in sign-off 10. The bench's runs took 22.5 s together (the
report's rtl_simulation_s), against 24.6 s in sign-off 11, and the bench
check gave no note on their length.

Routing check alone, after the run
----------------------------------

Later, with the command still at version 1.6d and its notes
asking once more for each ``tool:`` row to be tried again, the routing
check ran alone on this run's layout (``signoff run signoff/epu_chip.toml
--only routing --out build/signoff-routing-s18``, 80 s, in the clean
checkout's build folder, with nothing else running) and failed on the
same 54 port shapes::

    OPEN  routing      4 of 5 items passed, 80 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, adc_data[0] on TopMetal2 at 105.000 646.000 um, adc_data[10] on TopMetal2 at 105.000 2110.000 um, ... and 49 more [open: tool: ...]
    figures: wire_length_um=2.5089e+06

The command's help on the routing check still gives ``[routing]  #
optional; ports count too``. The row stays a ``tool:`` row, with
``scripts/signal_layers.py`` standing in.

The same check ran alone once more on this layout, with the command still
at version 1.6d, its installed files unchanged since before this run, and
its notes unchanged (``--out build/signoff-routing-s19``, 80 s, nothing
else running). It failed on the same 54 port shapes, with the same first
five named::

    OPEN  routing      4 of 5 items passed, 80 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, adc_data[0] on TopMetal2 at 105.000 646.000 um, adc_data[10] on TopMetal2 at 105.000 2110.000 um, ... and 49 more [open: tool: ...]
    figures: wire_length_um=2.5089e+06
