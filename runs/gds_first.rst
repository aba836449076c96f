First GDS, seal ring and fill
=============================

We ran ``make gds`` on the routed DEF that ``build/route`` held after the
pad link via fix (30 vias in its VIAS section), with one thread. It
streams the DEF with the kit's LEFs, puts in the kit's layouts for the
standard cells, the I/O cells and the three SRAMs, draws the bond pad,
adds the kit's seal ring, fills the die and copies the DEF beside the GDS
in ``build/final``. We then ran the TopMetal2 spacing check, and the kit's
DRC deck on a copy of the GDS: the main rules in one run and the density
rules in another.

==================================  ===========================  ==========
Step                                Script                       Runtime
==================================  ===========================  ==========
Seal ring (kit's sealring.py)       ``flow/sealring.sh``         4 s
Stream and library merge            ``flow/gds.py``              10 s
Fill, 14 patterns                   ``flow/fill.py``             189 s
Density estimate, one thread        ``flow/fill.py --report``    about 5 min
TM2.bR check                        ``make tm2-spacing``         6 s
Its failing test                    ``make tm2-spacing-test``    7 s
Kit DRC, main rules, 3 threads      ``make drc-trial``           71 min
Kit density deck, one thread        ``scripts/drc_trial.py``     135 min
==================================  ===========================  ==========

The density estimate takes under 3 minutes with four threads. The kit's
density deck runs on one core whatever it is given, and its time follows
the machine's load: 79 minutes for the first fill, 135 for the final one,
and 141 in a sign-off run. Sign-off allows a deck 180 minutes on a die of
this size, so the fill must not grow much finer.

Bond pad
--------

The kit ships no bond pad cell in its libraries, so ``flow/gds.py`` draws
``bondpad_70x70`` on the outline of ``flow/bondpad_70x70.lef``. The plate
is 70 x 70 um on Metal2 to TopMetal2. The pad opening (dfpad) is 70 x 63 um
and stops 7 um short of the edge that abuts the pad cell, so the pad's own
metal is the exit length that Pad.fR asks. Passiv lies 2.1 um inside the
opening (Pas.c). The Via2 to TopVia2 arrays lie in the 7 um strip only,
since no TopVia2 may sit under the opening (Pad.kR). All 76 openings are
exactly 7.0 um from their pad cell, and the kit's pad table reports
nothing.

The first streams placed the bond pads wrongly. KLayout's DEF reader
looks for a relative LEF path in the DEF's own folder, did not find
``flow/bondpad_70x70.lef`` beside ``build/route/epu_chip.def``, and placed
each bond pad as an empty macro with no size::

    Warning: Macro not found in LEF file: bondpad_70x70 - creating dummy macro

A flipped pad then lands 70 um inwards, and 37 of the 76 bond pads lay
over their pad cells. The script now passes absolute LEF paths and stops
when a master of the DEF is in no LEF; without the bond pad LEF it stops
with ``gds: no LEF macro for bondpad_70x70``. The second sign-off run
(``signoff_second.rst``) read a GDS from before this fix. Its drc and lvs
failed on the 74 cell differences and the 261 rule markers that the
misplaced pads make, and its density rules passed.

Fill
----

Fill is drawn inside the seal ring, 5 um off its inner edge and 12.2 um
off the pad openings (Pad.d1R), on a fixed grid from the die corner, in
tiles of about 400 um. Every cell keeps the front-end fill out of its
outline. A cell keeps metal fill out on the layers that its own layout
uses: the standard cells on Metal1, the SRAMs on Metal1 to Metal4, and the
pad cells and bond pads on every metal. The row fillers (``sg13g2_fill_*``)
hold only the rails on Metal1, so Metal1 bars go between their rails.

=================  ========================================  ============
Pattern            Unit                                      Units placed
=================  ========================================  ============
Activ + GatPoly    4.4 x 3.8 um Activ crossed by a 3.4 x           52,511
                   4.8 um GatPoly bar, pitch 5.0 x 5.7 um
Metal1             4.0 um squares at 5.0 um                        62,943
Metal1 rows        4.4 x 2.38 um bars between the rails           109,086
Metal2             3.6 um squares at 5.0 um                       156,273
Metal3, Metal4     3.2 um squares at 5.0 um                       252,138
Metal5             3.2 um squares at 5.0 um                       228,550
Metal1 to Metal5   1.0 um squares at 1.5 um, after the          1,207,985
                   large ones
TopMetal1, 2       8.0 um squares at 11.2 um                       71,234
=================  ========================================  ============

The first routed fill had the large squares only. The kit's density deck
then found Metal1 windows of the south logic band and Metal2 windows of
the north band under 25% (MFil.h), since the rows there are full of
fillers and the routing leaves no 4.4 um square free. The row bars and
the small squares cured both. The deck's global figures agree with the
script's estimate to 0.1%; the lowest windows below are the estimate's.

=========  ========  ============  ============  ==============
Layer      Limits    First fill    Final         Final, lowest
                     (deck)        (deck)        800 um window
=========  ========  ============  ============  ==============
Activ      35-55     38.57         38.58         31.7
GatPoly    >= 15     22.22         22.22         18.9
Metal1     35-60     36.57         47.20         38.7
Metal2     35-60     36.39         39.03         30.4
Metal3     35-60     47.56         46.67         30.9
Metal4     35-60     47.27         47.68         35.4
Metal5     35-60     43.87         46.80         33.3
TopMetal1  25-70     47.35         47.35         37.7
TopMetal2  25-70     48.05         48.05         46.5
MFil.h     25%       9 windows     none
=========  ========  ============  ============  ==============

The window rules are AFil.g2 and AFil.g3 for Activ (25 to 65%) and MFil.h
and MFil.k for Metal1 to Metal5 (25 to 75%).

TopMetal2 spacing
-----------------

``scripts/tm2_spacing.py`` measures TM2.bR on the final GDS, power straps,
rings, pad links, pad cells and bond pads included: where a TopMetal2 line
is wider than 5 um and faces another TopMetal2 edge for over 50 um, the
two must be 5 um apart. It finds 147 wide shapes and no violation, and the
kit's own TM2.bR finds none either. ``make tm2-spacing-test`` moves the
wide line nearest a neighbour 2 um toward it, in a copy, and the check
must fail there::

    tm2_spacing: moved the line at (341.12,2897.24;2913.76,2917.24) by (0.000, -2.000) um, 6.000 um from its neighbour
    tm2_spacing: 1 violations
      space   4.000 um  run 2520.640 um  at (1627.440, 2893.240)  box (367.12,2891.24;2887.76,2895.24)
    tm2_spacing: FAIL, worst 4.000 um over 2520.640 um at (367.12,2891.24;2887.76,2895.24)

The moved line is the north VDD ring. On a hand-drawn layout the script
failed lines 4 um apart over 60, 70 (a notch) and 80 um, and passed a run
of 40 um, lines exactly 5 um wide and lines 5 um apart.

DRC by rule
-----------

The kit's deck (``run_drc.py``, main rules with the recommended ones) on
the first routed GDS, before the grid's pad link via fix, and on the final
one, whose density rules ran apart. Of the 591 rules of the final run only
these fired. The first run was stopped during its angle and off-grid
tables and never reached the pin table.

======================  ======  =====  =============================================
Rule                    First   Final  Where, and whose
======================  ======  =====  =============================================
TV2.b                   280     0      pad link vias, middle of the west side
                                       (342 to 360, 1,629); power grid
TV2.a                   150     0      pad link vias, middle of the east side
                                       (2,871 to 2,879, 1,675 to 1,683); power grid
M1Fil.h                 6       0      south logic band windows; fill
M2Fil.h                 3       0      north logic band windows; fill
metal1_pin_Offgrid      6,144   6,144  inside the eight 1P SRAMs, in the kit's cell
                                       RM_IHPSG13_1P_BLDRV (pins on a 1 nm grid)
======================  ======  =====  =============================================

The pad ring reports nothing: the I/O fillers close every gap between the
pads, the supply pads included. The Metal1 pin markers lie wholly inside
the kit's SRAM layout, which sign-off reads as a black box, so the trial
lists them apart and passes. A trial on the placed design, before the
router's fillers, also showed 2,825 NW.b markers between the cells'
n-wells, which the fillers join.

Open
----

- Sign-off's own drc and lvs have not run on the present GDS.
- The kit's extra rules (``sg13g2_maximal.drc``) and its antenna deck
  were not run; sign-off runs without the extra rules at this size.
- The fill is not in the database, so the extraction for timing does not
  see it.
