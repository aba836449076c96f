Strict antenna rules on the final layouts
=========================================

Why
---

The sign-off command's antenna check runs check_antennas on the routed
wires from the LEF's antenna values, and its drc check leaves antennas
aside. The kit's antenna deck, which no check of the command runs on our
GDS, counts a net as protected when any diffusion joins it at any layer,
and then allows a cumulative metal ratio of 20,000. A net that is built up
on a lower metal and joins its driver only through a higher one escapes
both. The command's notes on this kit give a stricter copy of the deck for
such nets. These runs apply it to the final GDS, with seal ring and fill,
of the release 1.0 layout (sign-off 5, ``signoff_fifth.rst``) and of the
layouts that followed it, up to release 1.2's (sign-off 8).

Runs
----

==========================  =========================  ===========  ========  =========  =======
Run                         Deck                       Start (UTC)  Time      Peak RSS   Markers
==========================  =========================  ===========  ========  =========  =======
by hand, 2026-12-26         kit deck with the four     09:20        1 h 18 m  2.9 GB     0
                            edits, written to a
                            scratch folder
``antenna_strict.sh``,      the same edits, by the     10:52        1 h 18 m  2.6 GB     0
2026-12-26                  committed script
``make antenna-strict``,    the same, on the layout    13:53        1 h 28 m  2.7 GB     0
2026-12-26                  with finger pad links
``antenna_strict.sh``,      the same, on sign-off 7's  17:38        1 h 43 m  2.9 GB     0
2026-12-26                  GDS (new chain ends)
``antenna_strict.sh``,      the same, on sign-off 8's  01:31        52 m      2.9 GB     0
2026-12-27                  GDS (release 1.2)
``make antenna-strict``,    the same, on the layout    19:59        2 h 29 m  2.8 GB     0
2026-12-27                  of the mended RTL
==========================  =========================  ===========  ========  =========  =======

The first run used the edits by hand (``sed`` on the kit's deck into a
scratch folder, ``klayout -b -r`` with ``threads=4``) on
``build/views/epu_chip.gds`` of sign-off 5, which is byte for byte that
run's ``build/final/epu_chip.gds``. The second ran the committed
``scripts/antenna_strict.sh`` of commit eb8acb6 on the release run's
``build/final/epu_chip.gds`` with four threads, as ``make antenna-strict``
does. The third ran ``make antenna-strict`` with four threads on a
build of commit 09f71d9, whose pad links are drawn as fingers. Its final
GDS differs from sign-off 6's only in the dates of the library and of its
structures (one BGNLIB and 605 BGNSTR records), so the result holds for
sign-off 6's layout (``signoff_sixth.rst``). The fourth ran the committed
script of commit 6a2a01b with four threads on a copy of sign-off 7's
``build/final/epu_chip.gds``, taken once the GDS stage of that run had
written it, while the sign-off command ran beside it
(``signoff_seventh.rst``). The scan chains' new ends changed placement and
routing, so this layout needed a run of its own. The fifth ran the
committed script of commit 89000a7 with four threads on a copy of
sign-off 8's ``build/final/epu_chip.gds`` in a second checkout, while the
sign-off command's drc check ran beside it (``signoff_eighth.rst``). Its
peak memory is that of ``/usr/bin/time -v``.

The deck read 93,733,577 polygons (10,270,115 on Activ, 8,207,224 on
GatPoly, fill included). Each of the 13 connection steps, Metal1 to
TopMetal2, took 3 to 8 minutes on one core for the most part; the rules
themselves took under two minutes. Both runs wrote the deck's 31
categories with no marker in any. The second run's output::

    antenna_strict: /var/cache/epu-rel5/final/epu_chip.gds, top cell epu_chip, 4 threads
    antenna_report: PASS, no marker in 31 rules

The peak memory of the first run is that of ``/usr/bin/time -v``; that of
the second is the highest figure of the deck's own log.

What it shows
-------------

With each layer's ratio counted only where a diffusion is joined at that
layer, no net of the release layout exceeds Ant.b (cumulative metal area
over gate area, 200) or Ant.d (cumulative via area, 20) on any layer, and
the deck's other antenna rules have no marker either.

The check was seen to fail on the small layouts of ``make
antenna-strict-test`` (``doc/signoff.rst``), one of which the kit's deck
passes. It is not part of ``make signoff``, so the records of sign-offs 5,
6, 7 and 8 do not include it; this record holds its runs on their layouts.

The run on the layout of the mended RTL (``reset_faults.rst``) read the
final GDS built from the inputs of commit 84f98fe, which are those of
sign-off 13, with four threads, while the sign-off command, CI and the
record run shared the machine, which made it the slowest of the runs. Its
output::

    antenna_strict: /var/cache/epu-run/final/epu_chip.gds, top cell epu_chip, 4 threads
    antenna_report: PASS, no marker in 31 rules
