The kit's extra DRC rules on the release layout
===============================================

Why
---

The drc check of sign-off 5 ran the kit's main and density rules. Its
note said that the extra rules were not run, since the configuration set
``decks.extra_rules`` to false, as a release of over 10,000 cells does by
default. ``make drc-extra`` of commit 96abcf5 ran the drc check alone with
them, on the release layout: ``signoff run --only drc`` with a copy of the
configuration, made at run time, in which only that line was true. The
build folder was a copy of the release run's, so the check read the
release GDS (``build/final/epu_chip.gds``, byte for byte sign-off 5's).

Result
------

The run took 2 hours 33 minutes (12:41 to 15:14 UTC), 9,146 s of it in the
drc check, most of that in the density rules on one core. It failed on
Slt.c alone::

    FAIL  drc          3 of 5 items passed, 9146 s
            pass deck: ran 863 KLayout rules, density; markers in .../drc-extra/run/drc
            fail rule/Slt.c.TM1: 6 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (1138.31, 343.56) in epu_chip, ...
            fail rule/Slt.c.TM2: 8 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (990.00, 321.31) in epu_chip, ...
            note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    figures: drc_violations=14
    SIGNOFF FAIL epu_chip (not signed off): 0 passed; failed: drc; ...

The command ran the main rules in three parts and the extra rules in six,
side by side with eight cores, beside the density rules on one. Every part
but one of the extra rules found nothing:

=========================  ==========  ================================
Deck part                  Time        Markers
=========================  ==========  ================================
main, front end            4.5 min     0
main, back end             6.8 min     958 Pad.fR, inside the bond pads
                                       and I/O cells, not counted
main, wells                5.7 min     0
extra 0 (front end)        55 min      0
extra 1 to 4               7 to 24     0
                           min each
extra 5 (slits)            6.7 min     14: Slt.c.TM1 6, Slt.c.TM2 8
=========================  ==========  ================================

::

    Rule Slt.c.TM1: 6 error(s)
    Rule Slt.c.TM2: 8 error(s)
    Number of DRC errors for maximum rule set: 14

Slt.c asks for a slit in any TopMetal1 or TopMetal2 shape over 30 um wide
in both directions. The 14 markers cover the twelve supply pad links, each
drawn as one box across the pad (65 um for VDD, 43 to 67 um for VSS): one
for each link, and a second for each VSS link on the west and east, on its
TopMetal1 stub and its TopMetal2 bridge. For example::

    Slt.c.TM1  (1109.62, 300) to (1167, 387.12)      VSS link, u_pad_vss_south0
    Slt.c.TM2  (957.5, 281.5) to (1022.5, 361.12)    VDD link, u_pad_vdd_south0

Fix
---

``flow/pdn.tcl`` (commit 09f71d9) now draws each link as fingers of about
22 um, 6 um apart, so that no square of 30 um fits in the link's metal or
where a finger crosses the 20 um ring. Three tries led there, each built
to GDS in a copy of the release build folder:

- Fingers placed without regard to the core straps left a 1.44 um gap
  between a finger and a VSS TopMetal1 strap at u_pad_vss_north0. The
  router reported it as a Metal Spacing violation on TopMetal1 in the ECO
  stage, which stopped.
- Moving such a gap aside from the strap made a finger of about 29 um at
  u_pad_vss_east0, where a 10 um TopMetal2 strap crosses the window, and
  the stage stopped at its own limit of 28 um a finger.
- Now a strap of the link's own net that crosses the link is kept as a
  finger of its own, with a 6 um gap on each side, and pieces under 5 um
  are left out. The search for such straps, and for the VDD straps that
  VSS links keep clear of, takes only shapes that cross the core edge on
  the link's side. Before, the west VDD link had narrowed the east VSS
  bridge's window. This layout routed with no violation and the ECO stage
  passed, with the same changes as the release run's (84, 55 and 192
  cells added at the slow, typical and fast corners).

Each link's feed point moved to its middle finger, and
``[power.sources]`` follows. The sign-off configuration now runs the
extra rules in every run (commit 208df8c), and ``make drc-extra`` was
removed with it. Sign-off 6 is the whole run on the new layout
(``signoff_sixth.rst``).
