Fifteenth whole sign-off run: the plateau scene and its planted fault
=====================================================================

``make signoff`` ran on a clean checkout of commit 594deaf (``git worktree
add``), with an empty build folder and the default four threads. It
rebuilt the chip from the committed files to GDS with seal ring and fill,
ECO included, wrote the hand-off views, ran ``signoff run
signoff/epu_chip.toml`` whole with the command's version 1.6d, and then
every own check. It started at 16:48:49 and ended at 22:03:44 UTC on
2026-12-28, 5 hours 15 minutes. Synthesis, the layout stages and the views
took 18 minutes, and the sign-off command the rest, almost all of it in
the drc check. CI ran on the same commit in the first 18 minutes
(passed, 10 of 10 steps).

What changed since sign-off 14
------------------------------

Commit 594deaf adds the plateau scene to the model, the expected data and
the modes run of the bench, the model's plateau check, and one
``[[fault]]`` in ``signoff/epu_chip.toml``, ``tests/faults/plateau_guard.patch``
(``plateau_fault.rst``). No RTL, constraint or layout input changed.

Verdict
-------

``SIGNOFF OPEN epu_chip (not signed off): 30 passed; open: routing; not
applicable: frozen, rebuilt, levels``. No check failed. Routing is open on
its ``tool:`` row in ``signoff/pending`` alone, with the same 54 port
shapes at the bond pads as in sign-offs 5 to 14. The faults check, which
had nothing to judge before, passed: the planted fault was caught by the
modes run.

The final GDS has 10,639,332 records, the count of sign-offs 13 and 14;
sign-off 14's build was no longer at hand, so the files were not compared
byte for byte. The 16 figures of ``runs/signoff.csv`` equal this run's at
the file's precision, and the record check passed. Worst hold is +0.032
ns (0.031949). The rtl check left 472 of its 15,363 compare points on
random cycles (394 in sign-off 14, 472 in sign-off 13, same netlist).

Lines from the log (``build/signoff/run.log``)::

    PASS  bench        16 of 16 items passed, 1093 s
            note: the runs took 80 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 1190 s
    OPEN  routing      4 of 5 items passed, 1214 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, ...
    PASS  rtl          7 of 7 items passed, 1829 s
    PASS  gatesim      22 of 22 items passed, 7905 s
    PASS  mutants      2 of 2 items passed, 8528 s
    PASS  drc          3 of 3 items passed, 17692 s
            note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  faults       1 of 1 items passed, 52 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN epu_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

The mutants check names the same four survivors, 24, 25, 92 and 96
(``tb/README.rst``). The bench's 80 s include the first minutes, when CI
ran beside it.

The density deck
----------------

The kit's density deck ran on one core from 17:53:08 to 22:01:57, 14,929
s by its own count (249 minutes), against 209 minutes in sign-off 14. The
command did not stop it, although patience 4 was taken here to give a
deck 240 minutes; the time-out the command applies was not read further.
It reached the window rules of Metal2 at 20:01, 128 minutes in, against
90 minutes in sign-off 14; M1Fil.h took 29 minutes, M1Fil.k 31 and
M2Fil.h 19. Its global densities equal sign-off 14's. Nothing else ran on the machine
while the deck ran but the command's other checks and a 15-second count of
the GDS records.

Own checks
----------

All seven passed::

    scan-shift        PASS  scan shift: PASS, 4 chains
    reset-xcheck      PASS  reset xcheck: PASS, 9 control outputs known from 200.0 ns to 5200.0 ns
    clock-check       PASS  PASS clock check fast
    tm2-spacing       PASS  tm2_spacing: PASS
    current-density   PASS  current density: PASS, 0 over the limit or unread
    floorplan-check   PASS  check_floorplan: PASS
    signal-layers     PASS  signal layers: PASS, 43470 routed signal nets, all on Metal1, Metal2, Metal3, Metal4, Metal5

Not done
--------

Routing's top_layer item stays a ``tool:`` row. The strict antenna check
and the final equivalence step run outside ``make signoff`` and were not
run on this build. ``make ir-picture``, ``make power-split`` and ``make
timing-report`` were not run on it, so the picture, the power split and
``doc/timing.rst`` stay those of earlier runs.
