Runs
====

One row a run that decided something. Figures are at the slow corner in func
mode unless the row says otherwise.

=========================  ==================  =========  =========  =======  ========  =====  ==========================  =============================
Run                        Stage reached       WNS (ns)   TNS (ns)   Hold     Overflow  DRC    Area                        Record
=========================  ==================  =========  =========  =======  ========  =====  ==========================  =============================
synth W=24                 synthesis           -1.86      -260.0     n/a      n/a       n/a    38,768 cells                fft_width.rst
synth W=20                 synthesis           -2.06      -294.3     n/a      n/a       n/a    35,608 cells                fft_width.rst
place W=20                 placement           0.000      0.000      n/a      1         n/a    53.5% utilization           floorplan_trial.rst
route, LEF wire values     detailed route      -0.032     -0.054     +0.072   0         320    3,288,094 um2 (54%)         cts_route_first.rst
route, nets unannotated    detailed route      0.000      0.000      -0.157   0         320    3,288,787 um2 (54%)         cts_route_first.rst
cts W=20                   clock tree          0.000      0.000      +0.077   n/a       n/a    3,287,655 um2 (54%)         cts_route_first.rst
route W=20                 detailed route      0.000      0.000      +0.048   0         320    3,287,698 um2 (54%)         cts_route_first.rst
RTL freeze                 synthesis           n/a        n/a        n/a      n/a       n/a    35,534 cells                rtl_freeze.rst
sign-off 1                 sign-off, no GDS    0.000      0.000      +0.048   0         0      614,514 um2 cells (53.9%)   signoff_first.rst
sign-off 2                 sign-off with GDS   0.000      0.000      +0.008   0         261    53.9% utilization           signoff_second.rst
route, back-end fixes      detailed route      0.000      0.000      +0.008   0         0      3,290,028 um2 (54%)         backend_fixes.rst
GDS, seal ring and fill    GDS                 n/a        n/a        n/a      n/a       0      3,259 um die, sealed        gds_first.rst
timing report, views       hand-off views      -5.365     -2564.270  -0.015   n/a       n/a    n/a                         timing_views.rst
bond pads, first ECO       ECO and GDS         0.000      0.000      +0.076   0         0      617,920 um2 cells           closure.rst
ECO, scaled extraction     ECO and GDS         0.000      0.000      +0.076   0         0      619,003 um2 cells (53.9%)   closure.rst
timing report, scaled      hand-off views      0.000      0.000      +0.065   n/a       n/a    n/a                         closure.rst
sign-off 3, record fails   sign-off with GDS   0.000      0.000      +0.076   0         0      619,003 um2 cells (53.9%)   signoff_third.rst
sign-off 4, on 3f0964e     sign-off with GDS   0.000      0.000      +0.076   0         0      619,003 um2 cells (53.9%)   signoff_fourth.rst
sign-off 5, release run    sign-off with GDS   0.000      0.000      +0.076   0         0      619,003 um2 cells (53.9%)   signoff_fifth.rst
strict antenna, release    antenna deck, GDS   n/a        n/a        n/a      n/a       0      release layout              antenna_strict.rst
equivalence, final         final netlist       n/a        n/a        n/a      n/a       n/a    release netlist             equivalence_final.rst
coverage, quiet scene      bench, gatesim      n/a        n/a        n/a      n/a       n/a    release netlists            coverage_quiet.rst
extra DRC rules, release   drc, GDS            n/a        n/a        n/a      n/a       14     release layout              drc_extra_release.rst
sign-off 6, finger links   sign-off with GDS   0.000      0.000      +0.076   0         0      619,003 um2 cells (53.9%)   signoff_sixth.rst
sign-off 7, chain ends     sign-off with GDS   0.000      0.000      +0.087   0         0      617,310 um2 cells (53.9%)   signoff_seventh.rst
sign-off 8, release run    sign-off with GDS   0.000      0.000      +0.087   0         0      617,310 um2 cells (53.9%)   signoff_eighth.rst
routing alone, sign-off 8  routing check       n/a        n/a        n/a      n/a       n/a    sign-off 8 layout           signoff_eighth.rst
sign-off 9, tree margin    sign-off with GDS   0.000      0.000      +0.087   0         0      617,310 um2 cells (53.9%)   signoff_ninth.rst
SPEF views, net by net     hand-off views      n/a        n/a        n/a      n/a       n/a    sign-off 9 layout           spef_compare.rst
routing alone, sign-off 9  routing check       n/a        n/a        n/a      n/a       n/a    sign-off 9 layout           signoff_ninth.rst
ECO hold cells             ECO steps           n/a        n/a        +0.067   n/a       n/a    780 hold cells              eco_hold.rst
wide clock nets, width     hand-off views      n/a        n/a        n/a      n/a       n/a    sign-off 9 layout           spef_compare.rst
clock tree hold cells      clock tree          n/a        n/a        +0.064   n/a       n/a    422 hold cells              eco_hold.rst
routing alone, s-o 9, 3rd  routing check       n/a        n/a        n/a      n/a       n/a    sign-off 9 layout           signoff_tenth.rst
sign-off 10, as it stands  sign-off with GDS   0.000      0.000      +0.087   0         0      617,310 um2 cells (53.9%)   signoff_tenth.rst
routing alone, s-o 10      routing check       n/a        n/a        n/a      n/a       n/a    sign-off 10 layout          signoff_tenth.rst
wide clock nets, fast      hand-off views      n/a        n/a        n/a      n/a       n/a    sign-off 10 layout          spef_compare.rst
hold cells one by one      final layout        n/a        n/a        n/a      n/a       n/a    422 hold cells              eco_hold.rst
ECO without padding        ECO and GDS         0.000      0.000      +0.065   n/a       n/a    440 hold cells              eco_hold.rst
sign-off 11, views.mk      sign-off with GDS   0.000      0.000      +0.087   0         0      617,310 um2 cells (53.9%)   signoff_eleventh.rst
routing alone, s-o 11      routing check       n/a        n/a        n/a      n/a       n/a    sign-off 11 layout          signoff_eleventh.rst
sign-off 12, as it stands  sign-off with GDS   0.000      0.000      +0.087   0         0      617,310 um2 cells (53.9%)   signoff_twelfth.rst
routing alone, s-o 12      routing check       n/a        n/a        n/a      n/a       n/a    sign-off 12 layout          signoff_twelfth.rst
routing again, s-o 12      routing check       n/a        n/a        n/a      n/a       n/a    sign-off 12 layout          signoff_twelfth.rst
reset mend, first layout   ECO and GDS         -0.025     -0.025     +0.032   0         0      35,433 cells                reset_faults.rst
ECO setup margin           ECO and GDS         0.000      0.000      +0.032   0         0      625,059 um2 cells (54.0%)   reset_faults.rst
record, mended RTL         partial sign-off    0.000      0.000      +0.032   0         n/a    625,059 um2 cells (54.0%)   reset_faults.rst
strict antenna, mended     antenna deck, GDS   n/a        n/a        n/a      n/a       0      mended RTL's layout         antenna_strict.rst
equivalence, mended        final netlist       n/a        n/a        n/a      n/a       n/a    mended RTL's netlist        equivalence_final.rst
sign-off 13, drc time-out  sign-off, no drc    0.000      0.000      +0.032   0         n/a    625,059 um2 cells (54.0%)   signoff_thirteenth.rst
sign-off 14, patience 4    sign-off with GDS   0.000      0.000      +0.032   0         0      625,059 um2 cells (54.0%)   signoff_fourteenth.rst
plateau scene, fault       bench, faults       n/a        n/a        n/a      n/a       n/a    RTL of 697a87b              plateau_fault.rst
sign-off 15, plateau       sign-off with GDS   0.000      0.000      +0.032   0         0      625,059 um2 cells (54.0%)   signoff_fifteenth.rst
=========================  ==================  =========  =========  =======  ========  =====  ==========================  =============================

Synthesis slack is the tool's estimate before repair, with ideal clocks.
From the clock tree on, hold is the worst of both modes at the fast
corner, and the DRC column counts the router's violations. Up to route
W=20 they all lay on the power grid's pad link vias. A zero WNS there is a
lockup latch that borrows time. The echo_clk output misses in shift mode
in every run before the back-end fixes. Hold is sign-off's in the
unannotated run, in route W=20 and in the rows after it, and the flow's
own in the others.
In the GDS row the DRC column counts the kit deck's markers outside the
kit's SRAMs, main and density rules.
The first views row is timed on the hand-off views' own extraction with
the kit's per-corner Magic rules, whose capacitance is 2.6 times
sign-off's. The scaled views row uses the pattern rules scaled as
sign-off scales them, and its hold is the views' own at the fast corner.
The first ECO row failed the electrical check at one memory pin. In the
sign-off 3 row every check that judges the chip passed and only the record
check failed, and its DRC column counts the markers that the sign-off
command counts.
Sign-off 4 ran on commit 3f0964e, whose build inputs are those of the
release commit. Sign-off 5 is the release run of release 1.0: the same
``make signoff`` on a clean checkout of the release commit 8e9a019 (tag
``release-1.0``), with the same layout and figures. Both ended SIGNOFF
OPEN, with every check passed but routing's ``tool:`` row, and every own
check passed.
The strict antenna row ran the kit's antenna deck, made stricter at run
time, on sign-off 5's final GDS; its DRC column counts that deck's
markers. The final equivalence row proved sign-off 5's hand-off netlist
equal to the RTL with our own equivalence step. The quiet scene row ran
the bench, coverage and mutant checks on the new scene, and gatesim on
sign-off 5's netlists. The extra DRC rules row ran the drc check with the
kit's extra rules on sign-off 5's GDS; its DRC column counts the markers
that the command counted, all of them Slt.c on the supply pad links.
Sign-off 6 is the whole ``make signoff`` on a clean checkout of commit
208df8c, with the pad links drawn as fingers and the extra rules in the
drc check. It ended SIGNOFF OPEN with every check passed but routing's
``tool:`` row, and every own check passed; its DRC column counts the
markers that the command counted, extra rules included. Release 1.1 has
this run's layout and figures.
Sign-off 7 is the whole ``make signoff`` on a clean checkout of commit
6a2a01b, whose scan chains end on the reset synchronisers' second stages.
It ended SIGNOFF FAIL on the record check alone, since three recorded
figures had moved with the change, with every other check passed but
routing's ``tool:`` row, and every own check passed. The figures were
recorded again from its layout afterwards. The strict antenna check and
the final equivalence step also ran on its layout
(``antenna_strict.rst``, ``equivalence_final.rst``).
Sign-off 8 is the whole ``make signoff`` on a clean checkout of commit
89000a7, whose build inputs are sign-off 7's and whose
``runs/signoff.csv`` holds sign-off 7's figures. It ended SIGNOFF OPEN
with every check passed but routing's ``tool:`` row, and every own check
passed; its figures equal sign-off 7's. Release 1.2 has this run's layout
and figures. The strict antenna check and the final equivalence step ran
on its outputs too.
The routing-alone row ran the routing check alone on sign-off 8's layout
after the command's notes on closing changed, with the same version 1.6d.
Its top_layer item failed on the same 54 port shapes.
Sign-off 9 is the whole ``make signoff`` on a clean checkout of commit
1b53ffc, whose clock tree stage lost an echo_div hold margin that had
never taken effect. It rebuilt sign-off 8's layout byte for byte (the
GDS apart from its date stamps) and ended SIGNOFF OPEN on the same row,
with every figure equal to sign-off 8's and every own check passed. The
SPEF row compared the SPEF views of sign-off 9 with the command's own
extraction of that layout, net by net, and traced the resistance and,
by a second extraction at the default width, the capacitance of the wide
clock nets to the width that each extraction takes. The second routing-alone row ran
the routing check alone once more on sign-off 9's layout, with the same
version 1.6d, and failed on the same 54 port shapes. The ECO hold row
timed each ECO step's input and output on sign-off 9's build as the step
times them; its hold column is the fast corner's worst after the ECO, with
the step's memory clock pin uncertainty. The width row extracted the
wide clock nets once more at the default width and ran the core_clk check
on both extractions. The clock tree hold row sorted that stage's hold
cells by clock and timed the echo_div registers without theirs, one
corner a session; its hold column is their worst at the fast corner with
the cells, on placement estimates.
The third routing-alone row on sign-off 9's layout ran once more with
version 1.6d before sign-off 10 and failed on the same 54 port shapes.
Sign-off 10 is the whole ``make signoff`` on a clean checkout of commit
4d408d7, which changes no build input of the chip since sign-off 9. It
rebuilt the same layout byte for byte and ended SIGNOFF OPEN on the same
row, with every figure equal to sign-off 9's and every own check passed.
The routing-alone row after it ran the routing check alone on sign-off
10's layout with version 1.6d, after the command's notes asked once more
for each ``tool:`` row to be tried again, and failed on the same 54 port
shapes.
The fast row ran ``make ndr-width`` at all three corners on a copy of
sign-off 10's build, the fast corner for the first time; the views came
out byte for byte equal to sign-off 10's.
The one-by-one row judged each of the clock tree stage's 422 hold cells
on sign-off 10's final layout with the SPEF views, at every corner and
mode: without every hold cell of its path, 339 paths would miss hold and
26 keep more than 0.05 ns.
The padding row ran the ECO once in a scratch build with its hold repair
keeping nothing in hand at ends that meet the margin, and the command's
slack and electrical checks on that layout. Both passed, with sign-off's
hold at +0.065 ns against +0.087 ns; the padded ECO stays.
Sign-off 11 is the whole ``make signoff`` on a clean checkout of commit
ce8bb6c, whose ``flow/views.mk`` lets ``make ndr-width`` take the fast
corner and so makes the views be written again. It rebuilt the same
layout and views byte for byte and ended SIGNOFF OPEN on the same row,
with every figure equal to sign-off 10's and every own check passed.
Sign-off 12 is the same on a clean checkout of commit a7794b2, with every
build file as it stands after the hold cell study, and gave the same
layout, log and own checks as sign-off 11.
The routing-alone row after it ran the routing check alone on sign-off
12's layout with version 1.6d, after the command's notes asked again for
each ``tool:`` row to be tried, and failed on the same 54 port shapes.
The routing-again row on sign-off 12's layout ran once more with
version 1.6d, when the notes still asked for each ``tool:`` row to be
tried again, and failed on the same 54 port shapes.
The reset mend rows lay the chip out again from the RTL in which the ring
port ignores a frame under way as it leaves reset and PROC_RST no longer
overwrites the kept record. In the first layout the WNS and TNS columns
are the views' own timing at slow, one window load path 0.025 ns short,
while the sign-off command's slack check passed with +0.032 ns hold. The
ECO's setup repair then kept 0.05 ns in hand, and the views' worst
register path came to +0.063 ns. The record row renewed the recorded
figures from that layout with ``--record``.
The strict antenna and final equivalence rows ran those steps on the same
layout, built from the inputs of commit 84f98fe.
Sign-off 13 is the whole ``make signoff`` on a clean checkout of commit
71ebe38, the mended RTL's layout with its recorded figures. It ended in
SIGNOFF FAIL: every check passed but routing's ``tool:`` row and drc,
whose density deck had not finished in its 180 minutes, so its DRC column
is empty. Its own floorplan check failed on the buffered chain link; the
own checks, with the mended floorplan check, ran on the equal build of
the record and passed.

Sign-off 14 is the whole ``make signoff`` on a clean checkout of commit
7d81eb7, which gives the command's tools four times their base time-out.
Its layout equals sign-off 13's byte for byte. The density deck ended in
209 minutes, drc passed, and the verdict was SIGNOFF OPEN on routing's
``tool:`` row alone; every own check passed.
