Tenth whole sign-off run: the repository as it stands
=====================================================

``make signoff`` ran on a clean checkout of commit 4d408d7 (``git worktree
add``), with an empty build folder and the default four threads. It
rebuilt the chip from the committed files to GDS with seal ring and fill,
ECO included, wrote the hand-off views, ran ``signoff run
signoff/epu_chip.toml`` whole with the command's version 1.6d, and then
every own check. It started at 05:47:41 and ended at 07:23:07 UTC on
2026-12-27, 1 hour 35 minutes. Synthesis, the layout stages and the views
took 6 minutes, the sign-off command 89 minutes, most of them in the drc
check, and the own checks under a minute.

What changed since sign-off 9
-----------------------------

No build input of the chip changed. The commits after 1b53ffc add the
parasitics and hold studies (``make spef-compare``, ``ndr-resistance``,
``ndr-width``, ``eco-hold``) and their records. The views' inputs include
``flow/views.mk``, which these commits changed, so the views were written
again. The run was made so that the figures in the README come from a
commit with the repository's build files as they now stand. The later
commit 3b071ad adds ``make cts-hold`` in ``flow/backend.mk``, which is no
stage's input, and its script.

Same layout
-----------

Sign-off 9's build folder was still at hand, so the files were compared
byte for byte:

======================================  ======================================
File                                    Against sign-off 9
======================================  ======================================
``build/synth/epu_chip.v``              equal
``build/eco/epu_chip.def``              equal
``build/final/epu_chip.def``            equal
``build/final/epu_chip.gds``            equal but for its date stamps
``build/views/epu_chip.v``              equal
``build/views/epu_chip.lef``            equal
``build/views/epu_chip.func.sdc``       equal
``build/views/*_slow_1p08V_125C.spef``  equal
``build/views/*_typ_1p20V_25C.spef``    equal
``build/views/*_fast_1p32V_m40C.lib``   equal
======================================  ======================================

The layout picture drawn from this run's final DEF (``make
final-picture``) has the same pixels as ``runs/layout.png``.

Verdict
-------

The verdict was SIGNOFF OPEN: 29 checks passed, routing is open on its
``tool:`` row alone, and frozen, rebuilt, levels and faults had nothing to
judge. No check failed. Sorted, and with the run times taken out, the
command's log equals sign-off 9's line for line, and so does its figures
line.

Lines from the log (``build/signoff/run.log``)::

    PASS  slack        42 of 42 items passed, 90 s
    PASS  bench        16 of 16 items passed, 297 s
    OPEN  routing      4 of 5 items passed, 448 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, ...
    PASS  lvs          26 of 26 items passed, 821 s
    PASS  ir           2 of 2 items passed, 2308 s
    PASS  gatesim      22 of 22 items passed, 2506 s
    PASS  mutants      2 of 2 items passed, 2705 s
    PASS  drc          3 of 3 items passed, 5350 s
            note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN epu_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The top_layer item failed on the same 54 port shapes at the bond pads as
in sign-offs 5 to 9, and stays a ``tool:`` row in ``signoff/pending``.
Before this run, the routing check had also run alone once more on
sign-off 9's layout (``signoff run signoff/epu_chip.toml --only routing
--out build/signoff-routing-s14``, 92 s), with the same version, and
failed in the same way::

    OPEN  routing      4 of 5 items passed, 92 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, adc_data[0] on TopMetal2 at 105.000 646.000 um, ... and 49 more [open: tool: ...]

Own checks
----------

Every own check passed, and each log, make's command lines aside, equals
sign-off 9's:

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

In the run's first minutes, the clock tree hold study (``make
cts-hold``) and its probes shared the machine, four threads each, one of
them a rebuild up to the clock tree stage in a scratch folder. Nothing
else ran beside the sign-off command. Its drc check took
5,350 s, against 6,037 s in sign-off 9 and 5,426 s in sign-off 8.

Routing check alone, after the run
----------------------------------

After this run, with the same version 1.6d, the routing check ran alone
on sign-off 10's layout (``signoff run signoff/epu_chip.toml --only
routing --out build/signoff-routing-s15``, 82 s, in the clean checkout's
build folder) and failed on the same 54 port shapes::

    OPEN  routing      4 of 5 items passed, 82 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, adc_data[0] on TopMetal2 at 105.000 646.000 um, adc_data[10] on TopMetal2 at 105.000 2110.000 um, ... and 49 more [open: tool: ...]
    figures: wire_length_um=2.5089e+06
