Seventh whole sign-off run: scan chains end on the reset synchronisers
======================================================================

``make signoff`` ran on a clean checkout of commit 6a2a01b (``git worktree
add``), with an empty build folder and the default four threads. It
rebuilt the chip from the committed files to GDS with seal ring and fill,
ECO included, wrote the hand-off views, ran ``signoff run
signoff/epu_chip.toml`` whole with the command's version 1.6d, and then
every own check. It started at 17:28:01 and ended at 21:01:57 UTC on
2026-12-26, 3 hours 34 minutes. The drc check took 12,183 s, 25 minutes
more than in sign-off 6, because the strict antenna check and a CI run
shared the machine for part of the time.

What changed since sign-off 6
-----------------------------

In the function each scan_out pad shows its chain's last flop and drives
the 10 pF board load. Sign-off 6's power report gave the scan_out[1] pad
6.19 mW, almost half of the pads' 12.40 mW, because chain 1 ended on
``u_clk_rst.div_phase``, which toggles at the echo_clk rate. The stitch
took the known flop nearest each scan_out pad, and div_phase was nearest
for chain 1. (The notes of release 1.1 named this pad and chain as
scan_out[0] and chain 0 by mistake.)

Commit 6a2a01b changes ``flow/scan_stitch.tcl`` only. The chains now end on
the second stages of the four reset synchronisers, which hold 1 from the
release to the next reset. The stitch finds them as synchronisers of a
constant 1, tracing the first stage's D through buffers to its tie cell,
and gives them to the chains west to east. The chains file of this run::

    0 1027 u_core.u_clk_rst.u_adc_reset.stage2$_DFF_PN0_ rise
    1 1025 u_core.u_clk_rst.u_core_reset.stage2$_DFF_PN0_ rise
    2 1027 u_core.u_clk_rst.u_echo_reset.stage2$_DFF_PN0_ rise
    3 1028 u_core.u_clk_rst.u_ring_reset.stage2$_DFF_PN0_ rise

The stitch runs inside placement, so placement, the clock tree, routing,
the ECO and the GDS were all redone. The synthesized netlist is that of
sign-off 6. A scratch build of the same commit with eight threads gave a
final DEF and hand-off views byte for byte equal to this run's.

Verdict
-------

The verdict was SIGNOFF FAIL, on the record check alone. Every check that
judges the chip passed or stayed open as before: 28 passed, routing is
open on its ``tool:`` row, and frozen, rebuilt, levels and faults had
nothing to judge.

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

Lines from the log (``build/signoff/run.log``)::

    PASS  bench        16 of 16 items passed, 541 s
            note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        42 of 42 items passed, 792 s
    OPEN  routing      4 of 5 items passed, 857 s
    PASS  rtl          7 of 7 items passed, 1648 s
            note: not a full proof: 485 of 15360 compare points rest on 20000 random cycles (u_core.u_fft.u_butterfly.im_high[10], ...)
    PASS  lvs          26 of 26 items passed, 1780 s
    PASS  power        5 of 5 items passed, 3258 s
    PASS  ir           2 of 2 items passed, 3379 s
    PASS  drc          3 of 3 items passed, 12183 s
    FAIL  record       15 of 18 items passed, 0 s
            fail excepted_endpoints: 248, recorded as 254 (within 0.02)
            fail power_mw: 79.905, recorded as 86.195 (within 1.72)
            fail wire_length_um: 2.5089e+06, recorded as 2.5949e+06 (within 5.19e+04)
    SIGNOFF FAIL epu_chip (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults

The record check holds the main figures to ``runs/signoff.csv``, which
still held sign-off 5's layout. The change moved three of them past their
2% band. The power fell by the scan_out[1] pad's 6.2 mW, the routing of
the new placement is 3.3% shorter, and the endpoints under an exception
fell from 254 to 248 (traced below). The file had not been renewed before
the run. The figures were then recorded from this layout with ``signoff run
signoff/epu_chip.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,record``
on the same build folder (``--out build/signoff-record``, 6 minutes), and
the new ``runs/signoff.csv`` was committed. The same checks without
``--record`` then ran against the new file (``--out
build/signoff-record2``)::

    PASS  power        5 of 5 items passed, 377 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PARTIAL epu_chip (not signed off): 8 passed; open: routing; not run: lock, design, ...

No whole run has been made since, so this layout has no whole run that
ends SIGNOFF OPEN yet. The record check's 18th item was not judged in the
partial run. Sign-off 8 (``signoff_eighth.rst``) later made the whole run on this
record, with no build input changed, and ended SIGNOFF OPEN.

Endpoints under an exception
----------------------------

The exceptions check counts, for each exception, the endpoints that it
reaches. Its audit of func mode at the slow corner
(``timing/func/slow_1p08V_125C/audit.tsv`` under the run's folder) lists
them by clock pair. Set beside sign-off 6's, three crossings each lost one
endpoint, and each is counted twice, under the crossing's set_max_delay
and its set_false_path -hold (``constraints/epu_chip.func.sdc`` lines 86
to 99)::

    adc_clk  -> core_clk   25 -> 24   u_core.u_fifo.rd_gray[0]$_DFF_PN0_/SCD
    ring_clk -> core_clk   42 -> 41   u_core.u_tables.u_curve.rdata[1]$_DFF_P_/SCD
    core_clk -> ring_clk   35 -> 34   u_core.u_clk_rst.u_ring_reset.stage1$_DFF_PN0_/SCD

All three are scan data pins. Traced through the hand-off netlists of
both runs (``build/views/epu_chip.v``), each of them was fed in sign-off 6
by a scan lockup latch at a chain's change of clock (scan_lockup_1, 12 and
8), which the check counts as a path from the latch's clock. In sign-off 7
rd_gray[0] follows rd_bin[3] (core_clk), ring_reset.stage1 follows
u_ring.shift[12] (ring_clk), and curve rdata[1] is the first flop of chain
3, fed from the scan_in[3] pad. The func mode holds scan_en at 0, so no
functional path changed. The other crossings (core_clk to adc_clk, and
core_clk to echo_div and back) kept their endpoints.

Figures that moved
------------------

=============================  ==========================  ==========================
Figure                         Sign-off 6                  Sign-off 7
=============================  ==========================  ==========================
Power over the pass (power)    86.19 mW                    79.91 mW
Pads' power                    12.40 mW                    6.21 mW
scan_out[1] pad                6.19 mW                     0.00 mW
Switching power                19.53 mW                    13.97 mW
Wire length (routing)          2,594,941 um                2,508,850 um
Vias                           299,215                     294,337
Cell area                      619,003 um2                 617,310 um2
Worst hold (shift, fast)       +0.0758 ns                  +0.0867 ns
Worst hold (func, fast)        +0.0979 ns                  +0.1074 ns
Setup, shift (slow)            +20.23 ns                   +20.26 ns
VDD drop at 1 x (ir)           5.23 mV (0.44%)             5.07 mV (0.42%)
VSS drop at 1 x (ir)           5.83 mV (0.49%)             5.59 mV (0.47%)
Metal1 current density, 1.25x  44.1% (VSS)                 43.2% (VSS)
core_clk insertion (slow)      2.914 ns                    2.893 ns
core_clk skew (slow)           0.430 ns                    0.406 ns
Scan wire, pad to pad          103.3 mm                    95.0 mm
Bench run time                 43 s                        50 s
=============================  ==========================  ==========================

The scan wire is the sum of Manhattan distances along each chain over the
placed cells. The bench ran the same eleven runs. Its time rose with the
load on the machine, since the strict antenna check and CI ran beside it.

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

The strict antenna check ran on a copy of this run's final GDS and found
no marker (``antenna_strict.rst``). The own equivalence step proved the
hand-off netlist of a build whose final DEF equals this run's equal to the
RTL (``equivalence_final.rst``).

After the run, ``make ir-picture``, ``make power-split`` and ``make
final-picture`` ran on its folder, and ``make timing-report
TIMING_COMMIT=6a2a01b`` on the eight-thread build whose views equal this
run's. ``runs/ir_vdd.png``, ``runs/layout.png`` and ``doc/timing.rst`` are
this layout's.
