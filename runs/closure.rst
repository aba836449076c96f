Closure: bond pads, LVS, DRC and the ECO stage
==============================================

The second sign-off run (commit d05ab6b) failed drc and lvs at the bond
pads. This record covers the fixes made on the frozen design after it, each
judged with ``signoff run signoff/epu_chip.toml --only CHECK`` and its own
``--out`` folder, on layouts built with ``make gds`` at the default four
threads. The whole run on the result is ``signoff_third.rst``.

Bond pads and LVS
-----------------

The project had drawn its own 70 x 70 um bond pad in the GDS stage, apart
from the positions that the database gives its instances, and without the
7 um of exit metal that sign-off asks of a project's own pad. The chip now
uses the flow platform's ``bondpad_70x70`` LEF and GDS, read where they are
installed, and the GDS stage merges that cell at the database's places. The
reason is given in the floorplan section of ``doc/specification.rst``.

The LVS run on the new GDS compared every cell, port and connection::

    FAIL  lvs          26 of 27 items passed, 1089 s
        fail pending/*: nothing fails under the pending row epu_chip:lvs: remove the row

The one failing item was the pending row itself, which was removed.

DRC
---

The kit deck's main rules on the same GDS (``--only drc``, front-end,
back-end and well tables) gave these markers:

===========================  ===================  ===================
Rule                         Sign-off 2           New bond pads
===========================  ===================  ===================
Front-end and well rules     0                    0
TM2.b                        30                   0
M2.b                         6                    0
Pad.fR, Metal1               182                  0
Pad.fR, Metal2 to TopMetal2  43                   958
===========================  ===================  ===================

The whole check, density rules included, ended after 134 minutes::

    FAIL  drc          3 of 4 items passed, 8008 s
        fail pending/*: nothing fails under the pending row epu_chip:drc: remove the row
        note: not counted: 958 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Every rule item passed, density included, and the one failing item was
the pending row, which was removed. The TM2.b and M2.b markers came from
the own pads' metal meeting the north pad cells, and went with those pads. The Pad.fR markers that remain lie
where the kit's bond pad meets the kit's I/O cell, which the command notes
and does not count. That run was made on the layout of the first ECO below;
the final layout differs from it in core cells only.

ECO stage
---------

``flow/eco.tcl`` (``make eco``) runs on the routed database, one corner a
session in the order slow, typical, fast, with both modes loaded. It
extracts with the kit's pattern rules, scaled as sign-off scales them, and
repairs design rules, setup and hold where they still fail. Every change is
routed incrementally and listed in ``build/eco/changes_CORNER.txt``.

The first ECO extracted at nominal capacitance at every corner. Its layout
passed slack but failed electrical at the slow corner::

    FAIL  electrical   17 of 19 items passed, 142 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_tables.u_twid.u_mem/A_ADDR[0] 0.6152 ns (at most 0.5952)

Three causes met at that pin. Fast-corner hold repair had sized its driver
(rebuffer5620) down from buf_4 to buf_1. The memories' Liberty gives the
0.5952 ns limit as a quoted string, which the layout tool's timer does not
apply, so its design repair never saw the pin. The ECO's extraction also
read 12% less capacitance than sign-off's slow corner. The fix, all in
``flow/eco.tcl`` and ``flow/extraction.tcl``:

- every extraction is scaled by 1.12, 1.00 and 0.88 at the slow, typical
  and fast corners (``scripts/spef_scale.py``), which also serves the
  hand-off SPEF
- the drivers of memory inputs keep their size during hold repair
- a memory input pin within 10% of 0.5952 ns has its driver sized up, and
  the count of pins over it is logged before and after
- design repair keeps 10% of slew and capacitance in hand, with the port
  nets left alone

The ECO of the final layout changed these cells:

=======  ==========  =======  ============================  ============================
Corner   Added       Resized  Before (func, shift), ns      After (func, shift), ns
=======  ==========  =======  ============================  ============================
slow     84          3        hold +0.245, +0.211           hold +0.249, +0.211
typ      55          8        hold +0.118, +0.047           hold +0.143, +0.047
fast     192         31       hold +0.062, -0.011           hold +0.065, +0.082
=======  ==========  =======  ============================  ============================

Func setup is -0.000 ns before and after at every corner, where a lockup
latch borrows time; shift setup is +17.744 ns at the slow corner. The
shift-mode hold miss at the fast corner ends at scan_lockup_11/D, behind
the echo_clk register, whose output is a clock in func mode and is
therefore not buffered by hold repair. The ECO puts one
sg13g2_dlygate4sd1_1 in front of that pin alone. The incremental routes
left no router violation and no antenna net. Sign-off on that layout::

    PASS  slack        42 of 42 items passed, 55 s
    PASS  electrical   19 of 19 items passed, 55 s
    figures: period_ns=10 setup_slack_ns=0 hold_slack_ns=0.075852

Hold at the fast corner
-----------------------

The thinnest hold end of sign-off 2 was the curve memory's data input at
the fast corner, +0.008 ns. The ECO keeps 0.05 ns more hold in hand at the
memories' pins, and sign-off on the final layout reads, at the fast corner:

==========================================  ===========  ==============
End                                         Sign-off 2   Final layout
==========================================  ===========  ==============
u_tables.u_curve.u_mem/A_DIN, worst bit     +0.008 ns    +0.144 ns
Worst func end (res_rate[29] scan input)    n/a          +0.098 ns
Worst shift end (scan_lockup_11/D)          n/a          +0.076 ns
==========================================  ===========  ==============

Routing's top layer item
------------------------

The item was run again on the new layout (``--only routing,antenna``) and
still counts the 54 signal ports::

    OPEN  routing      4 of 5 items passed, 236 s
        fail top_layer: 54 nets above Metal5: adc_clk on TopMetal2 at 105.000 524.000 um, ...

Each port's DEF pin shape lies on its bond pad's TopMetal2, and no routed
signal wire is above Metal5 (``make signal-layers``), so the item stays a
``tool:`` row in ``signoff/pending``.

Hand-off views
--------------

The views' SPEF now comes from the same scaled extraction, and ``make
timing-report`` on them gives func setup -0.000 ns at every corner (the
borrowing lockup latch), hold +0.287, +0.143 and +0.065 ns in func mode
and +0.332, +0.183 and +0.082 ns in shift mode at the slow, typical and
fast corners. The last view timing (``timing_views.rst``) read a 5.4 ns
setup miss from the kit's Magic rules. Shift setup at the slow corner reads
+17.744 ns on the views against +20.23 ns in sign-off, at the same end
(the irq output). The views drive the whole 10 pF board load through the
output pad, where sign-off holds the pad's load to its delay tables'
range, so the views stay on the safe side there.

Not done here
-------------

- The views' extraction was not compared net by net with sign-off's, which
  also adds each via's resistance.
