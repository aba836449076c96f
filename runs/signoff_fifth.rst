Fifth whole sign-off run: the release run of the release commit
===============================================================

``make signoff`` ran on a clean checkout of commit 8e9a019, the commit
tagged ``release-1.0`` (``git worktree add --detach``), with an empty
build folder and the default four threads. It rebuilt the chip from the
committed files (synthesis, floorplan, grid, placement, clock tree,
routing, the ECO, GDS with seal ring and fill, and the hand-off views),
ran ``signoff run signoff/epu_chip.toml`` whole with the command's version
1.6d, and then every own check. It started at 05:28:39 and ended at
08:39:02 UTC on 2026-12-26, 3 hours 10 minutes, of which the drc check
took 10,829 s (the density rules on one core).

Commit 8e9a019 differs from 3f0964e, the commit of sign-off 4
(``signoff_fourth.rst``), only in ``README.rst``, ``doc/`` and ``runs/``.
The layout equals sign-off 4's: the synthesized netlist, the routed, ECO
and final DEFs, the netlists, the LEF, the Liberty, the SPEF and the SDC
views are byte for byte the same. Both final GDS files hold 10,602,705
records, and only 608 records differ, one BGNLIB and 607 BGNSTR, which
carry the dates of the library and of each structure. The report's 97
figures equal sign-off 4's, apart from the bench's simulation time (46.8 s
against 32.9 s; the first checks of the run shared the machine with a
routing-only run).

The verdict was SIGNOFF OPEN (exit 0): 29 checks passed, routing is open
on its ``tool:`` row, and nothing failed. The checks and their results are
those of sign-off 4.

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
    PASS  bench        16 of 16 items passed, 644 s
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        42 of 42 items passed, 706 s
    PASS  power        5 of 5 items passed, 833 s
            note: activity is counted from 4.77654e+06 to 4.94174e+06 ns of the run's 5.19167e+06
    OPEN  routing      4 of 5 items passed, 1219 s
    PASS  ir           2 of 2 items passed, 2253 s
    PASS  rtl          7 of 7 items passed, 2298 s
            note: not a full proof: 484 of 15360 compare points rest on 20000 random cycles (u_core.u_fft.u_butterfly.im_high[10], ...)
    PASS  lvs          26 of 26 items passed, 2300 s
    PASS  gatesim      22 of 22 items passed, 3213 s
    PASS  mutants      2 of 2 items passed, 3713 s
    PASS  drc          3 of 3 items passed, 10829 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=1.0621e+07 cell_area_um2=6.19e+05 wire_length_um=2.5949e+06 power_mw=86.194 period_ns=10 setup_slack_ns=0 hold_slack_ns=0.075852 ...
    SIGNOFF OPEN epu_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The open item, as the command prints it::

    fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, adc_data[0] on TopMetal2 at 105.000 646.000 um, ... and 49 more [open: tool: the check counts the chip's port shapes as nets above Metal5; ...]

At the start of the session, ``signoff run signoff/epu_chip.toml --only
routing --out build/signoff-route3`` was run once more on the same layout
with version 1.6d, as the ``tool:`` row asks. Its top_layer item failed in
the same way on the same 54 ports (SIGNOFF PARTIAL, routing open), so the
row stays in ``signoff/pending``. After the run, ``--only routing --out
build/signoff-route4`` was run on the same layout once more, again with
version 1.6d: the top_layer item failed on the same 54 ports with the same
text, the other four routing items passed (140 s), and the row stays.
A third routing-only run on the release layout (``--out
build/signoff-route5``, version 1.6d, 152 s) gave the same result.

The own checks all passed on the run's layout and views, with sign-off 4's
figures:

=======================  ======  ==============================================
Check                    Result  Figure
=======================  ======  ==============================================
scan-shift               PASS    4 chains, 1,089 bits each, 0 mismatches
reset-xcheck             PASS    9 control outputs known from 200 to 5,200 ns
clock-check              PASS    insertion 2.914 ns from the pad, skew 0.430 ns
                                 (slow)
tm2-spacing              PASS    no pair of wide TopMetal2 lines too close
current-density          PASS    44.1% of the DC limit at 1.25 x, an estimate
floorplan-check          PASS    utilization 53.6%, 4,099 scan flops
signal-layers            PASS    42,829 routed signal nets on Metal1 to Metal5
=======================  ======  ==============================================

After the run, ``make power-split``, ``make current-density`` and ``make
ir-picture`` on the run's folder printed the same lines as on sign-off 4's
folder, and ``runs/ir_vdd.png`` came out byte for byte the same. ``make
final-picture`` drew a picture with the same pixels as ``runs/layout.png``
(its PNG differs only in the time stamps), so the committed picture stays.
``make timing-report TIMING_COMMIT=8e9a019`` on the run's views gave
``doc/timing.rst`` with the same tables and only the commit changed. The
figures of the README, ``doc/signoff.rst``, ``doc/timing.rst``,
``doc/integration.rst`` and ``doc/design_review.rst`` now name this run.
