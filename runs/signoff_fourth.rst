Fourth whole sign-off run: the release run
==========================================

``make signoff`` ran on a clean checkout of commit 3f0964e (``git worktree
add --detach``), with an empty build folder and the default four threads.
It rebuilt the chip from the committed files (synthesis, floorplan, grid,
placement, clock tree, routing, the ECO, GDS with seal ring and fill, and
the hand-off views), ran ``signoff run signoff/epu_chip.toml`` whole with
the command's version 1.6d, and then every own check. It started at
01:58:58 and ended at 04:53:17 UTC on 2026-12-26, 2 hours 54 minutes, of
which the drc check took 9,838 s (the density rules on one core).

The layout equals that of sign-off 3 (``signoff_third.rst``): the routed,
ECO and final DEFs, the netlists, the LEF, the Liberty, the SPEF and the
SDC views are byte for byte the same. The final GDS has the same 10,602,705
records, and only the dates of 608 library and structure headers differ.
Every figure of the report equals sign-off 3's, apart from the bench's
simulation time (32.9 s against 32.1 s).

The verdict was SIGNOFF OPEN (exit 0): 29 checks passed, routing is open
on its ``tool:`` row, and nothing failed. The release commit 8e9a019
differs from 3f0964e only in its record of this run; sign-off 5
(``signoff_fifth.rst``) repeats the run on a clean checkout of 8e9a019
itself and is the release run of release 1.0.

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

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 494 s
    PASS  slack        42 of 42 items passed, 539 s
    OPEN  routing      4 of 5 items passed, 690 s
    PASS  rtl          7 of 7 items passed, 1123 s
        note: not a full proof: 484 of 15360 compare points rest on 20000 random cycles (u_core.u_fft.u_butterfly.im_high[10], ...)
    PASS  power        5 of 5 items passed, 1239 s
    PASS  lvs          26 of 26 items passed, 1588 s
    PASS  ir           2 of 2 items passed, 2164 s
    PASS  gatesim      22 of 22 items passed, 2868 s
    PASS  mutants      2 of 2 items passed, 3285 s
    PASS  drc          3 of 3 items passed, 9838 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=1.0621e+07 cell_area_um2=6.19e+05 wire_length_um=2.5949e+06 power_mw=86.194 period_ns=10 setup_slack_ns=0 hold_slack_ns=0.075852 ...
    SIGNOFF OPEN epu_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The open item, as the command prints it::

    fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, adc_data[0] on TopMetal2 at 105.000 646.000 um, ... and 49 more [open: tool: the check counts the chip's port shapes as nets above Metal5; ...]

Before this run, ``signoff run ... --only routing`` was run again with
version 1.6d on the same layout, to see whether the newer command treats
the ports at the bond pads differently. Its top_layer item failed in the
same way on the same 54 ports, so the row stays in ``signoff/pending``.

The rtl check's note says that 484 of its 15,360 compare points, in the
butterfly, rest on 20,000 random cycles and not on a proof. The check
passes with it; the note is recorded here as a limit of that check.

The own checks all passed on the run's layout and views:

=======================  ======  ==============================================
Check                    Result  Figure
=======================  ======  ==============================================
scan-shift               PASS    4 chains, 1,089 bits each, 0 mismatches
reset-xcheck             PASS    9 control outputs known from 200 to 5,200 ns
clock-check              PASS    insertion 2.914 ns from the pad, skew 0.430 ns
                                 (slow)
tm2-spacing              PASS    no pair of wide TopMetal2 lines too close
current-density          PASS    44.1% of the DC limit at 1.25 times the load
floorplan-check          PASS    utilization 53.6%, 4,099 scan flops
signal-layers            PASS    42,829 routed signal nets on Metal1 to Metal5
=======================  ======  ==============================================

``make power-split``, ``make current-density`` and ``make ir-picture`` on
the run's folder give the same figures and the same picture as on sign-off
3's. ``make timing-report TIMING_COMMIT=3f0964e`` on the run's views gives
``doc/timing.rst`` with the same tables. The figures of the README,
``doc/signoff.rst``, ``doc/timing.rst`` and ``doc/integration.rst`` come
from this run.
