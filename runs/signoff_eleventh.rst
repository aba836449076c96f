Eleventh whole sign-off run: after the views' make file changed
===============================================================

``make signoff`` ran on a clean checkout of commit ce8bb6c (``git worktree
add``), with an empty build folder and the default four threads. It
rebuilt the chip from the committed files to GDS with seal ring and fill,
ECO included, wrote the hand-off views, ran ``signoff run
signoff/epu_chip.toml`` whole with the command's version 1.6d, and then
every own check. It started at 07:40:33 and ended at 09:38:14 UTC on
2026-12-27, 1 hour 58 minutes. Synthesis, the layout stages and the views
took 5 minutes, the sign-off command 113 minutes, most of them in the drc
check, and the own checks under a minute.

What changed since sign-off 10
------------------------------

Commit ce8bb6c lets ``make ndr-width`` take the fast corner as well. That
target stands in ``flow/views.mk``, which is an input of the views, so
the views were written again. No other build input of the chip changed.
The run was made so that the figures in the README come from a commit
with the repository's build files as they now stand. The later commits
add ``make hold-cell-need`` in ``flow/backend.mk``, which is no stage's
input, its scripts, and records.

Same layout
-----------

Sign-off 10's build folder was still at hand, so the files were compared
byte for byte:

======================================  ======================================
File                                    Against sign-off 10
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

The GDS files were compared record by record. The layout picture drawn
from this run's final DEF (``make final-picture``) has the same pixels as
``runs/layout.png``.

Verdict
-------

The verdict was SIGNOFF OPEN: 29 checks passed, routing is open on its
``tool:`` row alone, and frozen, rebuilt, levels and faults had nothing to
judge. No check failed. Sorted, and with the run times taken out, the
command's log equals sign-off 10's line for line but for the name of its
log folder, and so does its figures line.

Lines from the log (``build/signoff/run.log``)::

    PASS  slack        42 of 42 items passed, 150 s
    PASS  bench        16 of 16 items passed, 280 s
    PASS  lvs          26 of 26 items passed, 687 s
    OPEN  routing      4 of 5 items passed, 861 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, ...
    PASS  power        5 of 5 items passed, 1641 s
    PASS  ir           2 of 2 items passed, 1759 s
    PASS  gatesim      22 of 22 items passed, 2464 s
    PASS  mutants      2 of 2 items passed, 2956 s
    PASS  drc          3 of 3 items passed, 6744 s
            note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN epu_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The top_layer item failed on the same 54 port shapes at the bond pads as
in sign-offs 5 to 10, and stays a ``tool:`` row in ``signoff/pending``.

Own checks
----------

Every own check passed, and each log equals sign-off 10's line for line
once the build folder's path is taken out:

=======================  ======  ==============================================
Check                    Result  Figure
=======================  ======  ==============================================
scan-shift               PASS    4 chains, 1,089 bits each, 0 mismatches
reset-xcheck             PASS    9 control outputs known from 200 to 5,200 ns
clock-check              PASS    insertion 2.893 ns from the pad, skew 0.406 ns
                                 (slow)
tm2-spacing              PASS    0 violations
current-density          PASS    28.3% of the DC limit on VDD's Metal1, 43.2%
                                 on VSS's, at 1.25 x, an estimate
floorplan-check          PASS    utilization 53.6%, 4,099 scan flops
signal-layers            PASS    42,711 routed signal nets on Metal1 to Metal5
=======================  ======  ==============================================

Run times
---------

In the run's first 15 minutes the machine was shared with the hold cell
studies on a copy of sign-off 10's build folder, four threads each and
one at a time: ``make hold-cell-need``, one ECO and GDS stage in a scratch
build, and the command's slack and electrical checks on that layout
(``runs/eco_hold.rst``). Nothing else ran beside the sign-off command
after that. Its drc check took 6,744 s, against 5,350 s in sign-off 10 and
6,037 s in sign-off 9. The bench's runs took 24.6 s together (the
report's rtl_simulation_s), against 25.6 s in sign-off 10, and the bench
check gave no note on their length.

Routing check alone, after the run
----------------------------------

With the same version 1.6d, the routing check ran alone once more on this
run's layout (``signoff run signoff/epu_chip.toml --only routing --out
build/signoff-routing-s17``, 86 s, in the clean checkout's build folder,
with nothing else running) and failed on the same 54 port shapes::

    OPEN  routing      4 of 5 items passed, 86 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, adc_data[0] on TopMetal2 at 105.000 646.000 um, adc_data[10] on TopMetal2 at 105.000 2110.000 um, ... and 49 more [open: tool: ...]
    figures: wire_length_um=2.5089e+06

The command's help on the routing check says that ports count too. The
row stays a ``tool:`` row, with ``scripts/signal_layers.py`` standing in.
