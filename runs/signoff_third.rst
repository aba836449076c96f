Third whole sign-off run
========================

We ran ``make signoff`` on a clean checkout of commit 6a961ac, with an
empty build folder and the default four threads. It rebuilt the chip from
the committed files (synthesis, floorplan, grid, placement, clock tree,
routing, the ECO, GDS with seal ring and fill, and the hand-off views), ran
``signoff run signoff/epu_chip.toml`` whole and then every own check. The
run took 2 hours 39 minutes, of which the drc check took 150 minutes
(the density rules on one core). The layout it built is byte for byte the
one of ``closure.rst``: its routed and ECO DEFs and its SPEF equal those
built in the working tree.

The verdict was SIGNOFF FAIL, with 28 checks passed, routing open on its
``tool:`` row and one check failed: record. Every check that judges the
chip passed, drc and lvs included.

=========================================  =======================================
Result                                     Checks
=========================================  =======================================
PASS                                       lock, design, bench, coverage, mutants,
                                           gatesim, size, equiv, rtl, structure,
                                           crossings, placement, macros, grid,
                                           antenna, power, ir, drc, lvs,
                                           parasitics, corners, slack, clocks,
                                           electrical, sdc, constrained,
                                           exceptions, goals
OPEN                                       routing (top_layer, a ``tool:`` row)
FAIL                                       record
N/A                                        frozen, rebuilt, levels, faults
=========================================  =======================================

Lines from the log::

    PASS  slack        42 of 42 items passed, 533 s
    PASS  lvs          26 of 26 items passed, 1200 s
    PASS  mutants      2 of 2 items passed, 2600 s
    PASS  drc          3 of 3 items passed, 8984 s
        note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       11 of 12 items passed, 0 s
        fail listed: 6 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, synth_cells, timed_endpoints and 1 more
    figures: ... die_area_um2=1.0621e+07 cell_area_um2=6.19e+05 power_mw=86.194 period_ns=10 setup_slack_ns=0 hold_slack_ns=0.075852 ...
    SIGNOFF FAIL epu_chip (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults

Every figure that ``runs/signoff.csv`` held lay within 2% of the run's.
The record had been renewed with ``--only`` runs, which write only the
figures of the checks they run, so the six figures of size, routing,
constrained and exceptions, which only a whole run had written, were
missing. They were written by ``signoff run ... --only
size,routing,constrained,exceptions,sdc --record`` on the same layout
(commit b0bcf4a) and equal the whole run's. No whole run has been made
since, so the chip is not yet signed off.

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

The figures of ``doc/signoff.rst``, ``doc/timing.rst`` and the README come
from this run.
