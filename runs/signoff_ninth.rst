Ninth whole sign-off run: the clock tree stage without its dead margin
======================================================================

``make signoff`` ran on a clean checkout of commit 1b53ffc (``git worktree
add``), with an empty build folder and the default four threads. It
rebuilt the chip from the committed files to GDS with seal ring and fill,
ECO included, wrote the hand-off views, ran ``signoff run
signoff/epu_chip.toml`` whole with the command's version 1.6d, and then
every own check. It started at 03:07:47 and ended at 04:54:10 UTC on
2026-12-27, 1 hour 46 minutes. Synthesis, the layout stages and the views
took 5 minutes, the sign-off command about 100 minutes, most of them in
the drc check, and the own checks under a minute.

What changed since sign-off 8
-----------------------------

The clock tree stage's hold repair was meant to keep 0.05 ns more hold in
hand at the echo_div registers. Their clock pins were gathered while the
shift mode was current, where echo_div is not defined, so the list was
empty. The stage log of sign-off 8 shows it::

    [WARNING STA-9730] flow/cts.tcl line 722, set_clock_uncertainty names nothing, so it does nothing.

The margin is likely never to have worked. In the commit that added it,
after the first routed layout (``cts_route_first.rst``), the list was
also gathered after the shift constraints were read, with no set_mode in
between, but that stage log was not kept. The note in that record that
the echo_div margin was checked against sign-off therefore does not
stand, and the margin at the memories' pins is the only one that took
effect. Commit 1b53ffc removes
the margin and its list, and the stage's comment now says that the ECO
stage, which times one corner a session, repairs hold at those registers.
The same commit makes the clock check's recipe stop echoing its ``touch``
line, which had stood in the own-check summary in sign-off 8.

Before the whole run, the clock tree stage ran alone from sign-off 8's
placement and wrote a DEF equal byte for byte to sign-off 8's, with no
STA-9730 in its log.

Same layout
-----------

Sign-off 8's build folder was still at hand, so the files were compared
byte for byte:

======================================  ======================================
File                                    Against sign-off 8
======================================  ======================================
``build/synth/epu_chip.v``              equal
``build/eco/epu_chip.def``              equal
``build/final/epu_chip.def``            equal
``build/final/epu_chip.gds``            equal but for the date stamps of its
                                        604 BGNSTR records and its BGNLIB
``build/views/epu_chip.v``              equal
``build/views/*_slow_1p08V_125C.spef``  equal
``build/views/*_fast_1p32V_m40C.lib``   equal
======================================  ======================================

Every figure in the command's report equals sign-off 8's, except the
bench's simulation time (19.8 s against 21.6 s).

Verdict
-------

The verdict was SIGNOFF OPEN: 29 checks passed, routing is open on its
``tool:`` row alone, and frozen, rebuilt, levels and faults had nothing to
judge. No check failed.

Lines from the log (``build/signoff/run.log``)::

    PASS  bench        16 of 16 items passed, 120 s
    PASS  slack        42 of 42 items passed, 200 s
    OPEN  routing      4 of 5 items passed, 420 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, ...
    PASS  lvs          26 of 26 items passed, 829 s
    PASS  ir           2 of 2 items passed, 1853 s
    PASS  gatesim      22 of 22 items passed, 2346 s
    PASS  mutants      2 of 2 items passed, 2676 s
    PASS  drc          3 of 3 items passed, 6037 s
            note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN epu_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The top_layer item failed on the same 54 port shapes at the bond pads as
in sign-offs 5 to 8, and stays a ``tool:`` row in ``signoff/pending``.

The routing check ran once more alone on this run's layout, with the same
version 1.6d (``signoff run signoff/epu_chip.toml --only routing --out
build/signoff-routing-s13``, 90 s), and failed in the same way::

    OPEN  routing      4 of 5 items passed, 90 s
            fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, adc_data[0] on TopMetal2 at 105.000 646.000 um, ... and 49 more [open: tool: ...]

Run times
---------

No other run shared the machine during this one. The drc check took
6,037 s, against 5,426 s in sign-off 8 and 12,183 s in sign-off 7, which
shared its machine with the strict antenna check and a CI run. Two runs on
a quiet machine thus agree within 11%, and sign-off 7's time stands out.
Load is the likely cause, but it was not measured.

Own checks
----------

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

Every own-check log, make's command lines aside, equals sign-off 8's,
but for the clock check's ``touch`` line, which is gone.

After the run, ``make spef-compare`` compared the SPEF views with the
command's extraction net by net (``spef_compare.rst``).
