Sign-off
========

The EPU is signed off by the installed ``signoff`` command, configured in
``signoff/epu_chip.toml`` with the locked limits of
``signoff/epu_chip.limits.toml``, and by a few scripts of our own for the
targets that the command does not measure. ``make signoff`` builds the chip
from the committed files to GDS, writes the hand-off views, runs the
command whole and then every own check.

Running it
----------

=========================  ==================================================
Command                    What it does
=========================  ==================================================
``make signoff``           synth, floorplan, pdn, place, cts, route, eco, gds
                           and views, then ``signoff run signoff/epu_chip.toml``
                           and ``make own-checks``; prints a summary
``make own-checks``        every own check, each to
                           ``build/signoff/own/CHECK.log``
``make views``             the hand-off views in ``build/views``
``make current-density``   current density of the last sign-off run
``make power-split``       power of the last sign-off run by part of the chip
``make ir-picture``        picture of that run's VDD drop (``runs/ir_vdd.png``)
``make final-picture``     picture of the final layout (``runs/layout.png``)
``make spef-compare``      the SPEF views against the last sign-off run's
                           extraction, net by net
``make ndr-resistance``    each SPEF's net resistance against the final
                           DEF's wires and vias, by non-default rule
``make ndr-width``         the wide clock nets extracted once more at the
                           default width, against the views and sign-off,
                           and core_clk insertion and skew on each
``make eco-hold``          hold before and after each ECO step, timed as
                           the step times it
``make cts-hold``          the clock tree stage's hold cells by clock, and
                           echo_div hold without its cells, a corner a
                           session
``make hold-cell-need``    each of those cells judged alone on the final
                           layout with the SPEF views, at every corner and
                           mode
=========================  ==================================================

``make signoff`` fails unless the command's verdict is SIGNOFF PASS or
SIGNOFF OPEN and every own check passes. The own checks run even after a
failed verdict, so that the summary is complete. The command's log goes to
``build/signoff/run.log`` and its reports to ``build/signoff/epu_chip``.
``SIGNOFF_DIR`` points the two grid checks at another run folder, such as
one made with ``--only power,ir``.

Targets
-------

Setup is timed at the slow corner and hold at the slow and fast corners.
Power, drop and current density are taken at the typical corner, where the
command computes the workload's power. Every figure below comes from the
layout of sign-off 14, the whole ``make signoff`` on a clean checkout of
commit 7d81eb7 (``runs/signoff_fourteenth.rst``), the layout of the
mended RTL. Its verdict is SIGNOFF OPEN, on routing's ``tool:`` row
alone. The slack and power figures are from its report, the drop from its
ir voltage files, and the rest from its own checks. Release 1.2's figures
are in ``runs/signoff_eighth.rst``.

======================  ==================  ======================  ===================================
Target                  Limit               Check                   Sign-off 14
======================  ==================  ======================  ===================================
Setup, func mode        WNS >= 0 at 10 ns   ``slack``               0.000 ns at every corner, where a
                                                                    lockup latch borrows time
Setup, shift mode       WNS >= 0 at 50 ns   ``slack``               +20.38 ns (slow)
Hold, both modes        >= 0, slow and      ``slack``               +0.032 ns (shift, fast), +0.103 ns
                        fast corners                                (func, fast)
Static IR drop          2% of 1.2 V at      ``ir`` (1.6% at 1 x)    VDD 7.22 mV (0.60%), VSS 6.78 mV
                        1.25 x the load                             (0.56%) at 1.25 x; estimates
Current density         70% of the DC       ``current_density.py``  38.8% of DC (VSS Metal1 rail);
                        limit at 1.25 x                             estimate
core_clk insertion      <= 3.5 ns from      ``clock_check.tcl``     2.929 ns from the pad cell's
                        the pad                                     input (slow)
core_clk skew           <= 0.6 ns           ``clock_check.tcl``     0.487 ns (slow)
                                            and ``clocks``
Utilization             53% +- 3            ``check_floorplan.py``  53.6% placed, 54.0% routed
                                            (``placement`` gives    (utilisation_pct)
                                            utilisation_pct)
Signal layers           Metal1 to Metal5    ``signal_layers.py``    43,470 routed signal nets, all on
                                            (``routing`` is a       Metal1 to Metal5
                                            ``tool:`` row)
TM2 spacing             5 um beside lines   ``tm2_spacing.py``      0 violations among 153 wide shapes
                        over 5 um wide for
                        over 50 um
Scan chains             every chain shifts  ``scan_shift_sim.py``   4 chains, 1,089 bits each, 0
                                                                    mismatches
Four-state reset        no control output   ``reset_xcheck.py``     9 outputs known from 200 ns to
                        is X after reset                            5,200 ns, RTL and netlist
DRC                     no marker: kit's    ``drc``                 no marker; 958 Pad.fR markers
                        main, extra and                             inside the kit's pad cells and bond
                        density rules                               pad noted, not counted
LVS                     clean               ``lvs``                 every cell, port and connection
                                                                    matches
======================  ==================  ======================  ===================================

Checks named without an extension (``slack``, ``ir``) are the sign-off
command's own. The others are our scripts in ``scripts/``. The insertion
target is stated from the pad, so the clock check counts it from the pad
cell's input. From the core_clk port it is 5.312 ns at the slow corner,
because the SDC's board driver (sg13g2_buf_4) takes 2.4 ns to charge about
1.8 pF of pad and bond pad metal.

Slack by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~

The slack check times each mode at each corner with its own
extraction and 5% OCV. At the fast corner the kit ships the SRAM Liberty
at 1.32 V and -55 C only, so the flow and the slack check (as its
``timing/*/fast_1p32V_m40C/sta.tcl`` scripts show) read that view beside
the cells' and pads' -40 C views. Its worst slack, in ns:

=====  ===============  ======  ======
Mode   Corner           Setup   Hold
=====  ===============  ======  ======
func   slow_1p08V_125C  0.000   +0.309
func   typ_1p20V_25C    0.000   +0.184
func   fast_1p32V_m40C  0.000   +0.103
shift  slow_1p08V_125C  +20.38  +0.315
shift  typ_1p20V_25C    +23.00  +0.117
shift  fast_1p32V_m40C  +23.63  +0.032
=====  ===============  ======  ======

Func setup is 0.000 ns wherever a scan lockup latch borrows time. The path
groups, the port budgets and the crossings' max delays of each mode and
corner are in ``timing.rst``, timed on the hand-off views.

Sign-off command
----------------

The command runs every check of a block and judges each against the
configuration and the locked limits. We list the groups only. ``signoff
help checks`` gives each check in one line.

==========  ==========================================================
Group       Checks
==========  ==========================================================
function    design, bench, coverage, mutants, gatesim
logic       size, equiv, rtl, structure, crossings, frozen
layout      placement, macros, grid, routing, antenna, power, ir
decks       drc, lvs
timing      corners, parasitics, slack, clocks, electrical, sdc,
            constrained, exceptions
project     lock, rebuilt, levels, goals, faults, record
==========  ==========================================================

The drc check runs the kit's main, extra and density rules on the final
GDS. The extra rules are set in the configuration (``decks.extra_rules``),
since the command leaves them out of a design of over 10,000 cells by
default. They first ran on the release 1.0 layout, and their slit rule
led to the pad links' fingers (``runs/drc_extra_release.rst``).
The density rules run on one core and took 209 minutes in sign-off 14.
``patience = 4`` in the configuration gives each of the command's tools
four times its base time-out, 240 minutes for a deck; with the default of
3, sign-off 13 stopped them at 180 minutes on the same layout.

Own checks
----------

``make own-checks`` runs these make targets in turn:

===================  ==============================  ==================================
Target               Script                          Reads
===================  ==============================  ==================================
``scan-shift``       ``scripts/scan_shift_sim.py``   hand-off netlist, chains file
``reset-xcheck``     ``scripts/reset_xcheck.py``     RTL and hand-off netlist
``clock-check``      ``scripts/clock_check.tcl``     final database, each corner's SPEF
``tm2-spacing``      ``scripts/tm2_spacing.py``      final GDS
``current-density``  ``scripts/current_density.py``  sign-off run's ir folder and DEF
``floorplan-check``  ``scripts/check_floorplan.py``  placed DEF and floorplan outline
``signal-layers``    ``scripts/signal_layers.py``    final DEF's routed signal wires
===================  ==============================  ==================================

The scan and reset checks are described in ``test.rst``.

Strict antenna rules
~~~~~~~~~~~~~~~~~~~~

The sign-off command's antenna check runs check_antennas on the routed
wires, from the LEF's antenna values, and its drc check leaves the antenna
rules aside, so no check of the command reads antennas in the GDS. The
kit's antenna deck counts a net as protected when any diffusion joins it,
at whatever layer: it then allows a cumulative metal ratio of 20,000
(Ant.e) in place of 200 (Ant.b). A gate whose net is built up on Metal2 and
joins its driver only through Metal3 is charged while Metal2 is etched, yet
passes that deck. ``make antenna-strict`` (``scripts/antenna_strict.sh``)
runs a copy of the kit's deck, written at run time into the build folder
with four edits: each layer's ratio counts zero only where a diode of over
0.16 um2 is joined at that layer, and no net is treated as protected when
the rules are applied, so every net is held to Ant.b (200) and Ant.d (20).
The script fails when an edit does not land in the kit's deck, when
klayout ends with an error, and when the report lacks any of the deck's 31
categories (``scripts/antenna_report.py``). It takes about 80 minutes on
this die, single-threaded for the most part, so it is not one of the own
checks of ``make signoff``.

``make antenna-strict-test``, a CI step, runs it on three small layouts
that ``scripts/antenna_bad_case.py`` draws from the kit's sg13g2_inv_1:

=======  ===================================================  =========================
Case     Layout                                               Result
=======  ===================================================  =========================
bad      pin A on a 406 um2 Metal2 plate, no driver           fails, 12 markers
                                                              (Ant.b, Metal2 and up)
driven   the same, driven by a second inverter whose output   fails, 12 markers; the
         joins the plate only through a Metal3 bridge         kit's deck passes it
good     the inverter alone                                   passes
=======  ===================================================  =========================

It also stopped with status 2 on a missing GDS, on a missing report, and
on a copy of the release layout's report with the Ant.d_Via3 category cut
out.

On the release 1.0 layout, the final GDS of sign-off 5 with seal ring and
fill, it found no marker in any of the 31 categories, in 1 hour 18
minutes, and none on the layouts of sign-offs 6, 7 and 8 either, in
1 hour 28 minutes, 1 hour 43 minutes and 52 minutes (``runs/antenna_strict.rst``).

Equivalence of the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rtl check of the sign-off command leaves 485 of its 15,360 compare
points, in the FFT butterfly, on random cycles. ``make equivalence
EQUIV_STAGE=final`` runs our own equivalence step on the hand-off netlist
of ``make views``, with scan_en held at 0 and scan_out left out, and drops
the bond pads, pad fillers and corners from its copy because they have no
logic. On the final netlist of sign-off 5, which sign-off 6's equals byte
for byte, it proved the design equal to the
synthesis tool's reading of the RTL in 31 s, with none of 23,610 compare
points left open, and on those of sign-offs 7 and 8 in 30 s and 12 s,
with none of 23,605 left open. A copy with one xnor2 cell made an xor2 failed it
(``runs/equivalence_final.rst``). The step is not one of the own checks of
``make signoff``, since it stands beside the command's rtl check rather
than for a target that the command leaves out.

Current density
~~~~~~~~~~~~~~~

The ir check leaves ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, one
row for each resistor of the solver, in amperes:

``Node0 Layer, Node0 X location, Node0 Y location, Node1 Layer, Node1 X location, Node1 Y location, Current``

The script scales every current by 1.25 and compares it with 70% of the
technology LEF's DCCURRENTDENSITY of its layer. It reads the wires, vias,
pins and components of the run's ``layout/final.def`` and the LEF files
that the configuration names.

- A row on one layer is a wire segment, judged in mA per um of width. The
  width is that of the widest supply shape holding the segment. In wide
  shapes, such as the rings, the pad links and the metal around large via
  arrays, the solver puts several segments side by side, and each then
  gets only its own strip of metal, up to halfway to the next parallel
  segment. Segments closer than the layer's minimum width count as one.
- A row between layers is a via connection. The solver joins a via to the
  nearest nodes of each metal, which can lie up to a few um outside the
  cut array, so every such row goes to the nearest via of that layer pair
  within 5 um. The currents of a via's rows are summed and divided by its
  cuts.
- The grid's own metal is every special wire and via of the net. The bond
  pads' block pins and the pins of the pad-ring cells (pads, fillers,
  corners) are judged too, from their LEF shapes, as pad metal.
- Segments on the pins of standard cells and SRAMs are the cells' own
  metal and are counted but not judged.

Any row that falls on none of these, a layer without a single-valued
DCCURRENTDENSITY, an unread DEF construct (polygon, via pattern) or a
wrong header fails the check. We saw it fail on these inputs:

- ``--share 0.3`` on the run folder of a routed trial layout: 4 segments of a
  VSS Metal1 rail over.
- A copy of that folder's VSS file with a letter in a current: "cannot read ...
  not a number".
- A copy with one Metal1 row moved to y = 1.5 um: "lies on no supply metal
  of VSS".
- A copy with the last column renamed: "the header is not ...".
- A technology LEF without the Metal2 to Metal5 limits: "no DCCURRENTDENSITY
  value is read for the layer" for Metal3, Metal4 and Metal5.
- A folder with no ir files: "cannot run".

The worst element of each layer on sign-off 14's layout is given in the
next section.

IR drop and current density at the peak workload
------------------------------------------------

The power and ir checks load the grid with the chip's power over one pass
of the workload bench, the busiest stretch of a measurement. Every figure
in this section comes from the layout of sign-off 14, at the typical
corner (typ_1p20V_25C) in func mode: the power from its power check, the
drop from its ir files.

Power window
~~~~~~~~~~~~

The window is set by the bench run ``test=workload``, which prints it as
FIGURE power_from_ns and FIGURE power_to_ns in ``bench/run.test=workload.log``.
``[power]`` in ``signoff/epu_chip.toml`` names both figures.

========  ============  =========================================
Bound     Time          Note
========  ============  =========================================
From      4,776,590 ns  last accumulated sample of a measurement
To        4,941,780 ns  its record
Length    165,198 ns    16,520 core_clk cycles
========  ============  =========================================

Power
~~~~~

The run's ``report.json`` gives power_mw, macro_power_mw and pad_power_mw.
``make power-split`` (``scripts/power_split.py``) sums the run's
``power/instances.tsv`` by part, which gives the same three figures and
the split of the SRAMs:

================  ==========  ===================================
Part              Power (mW)  Rail
================  ==========  ===================================
Standard cells    32.27       VDD and VSS
SRAMs, 12         41.76       VDD and VSS; estimate
Core load         74.03       VDD and VSS, as the ir check loads
                              each; estimate
Pads              6.21        pads' own, left out of the ir check
Total             80.25       power_mw; estimate
================  ==========  ===================================

=========================================  ==========  ==========
SRAMs, estimates                           Macro       Power (mW)
=========================================  ==========  ==========
FFT banks ``u_fft.u_bank0`` to ``bank3``   1P_1024x64  36.62
Twiddle table ``u_tables.u_twid``          1P_1024x32  3.91
Curve, map and window tables               1P_1024x32  1.03
Accumulators ``u_acc.u_acc0`` to ``acc3``  2P_1024x32  0.21
=========================================  ==========  ==========

The SRAM figures are estimates, and so is every figure that includes
them: the core load and total above, the static drop below and the
current density at 1.25 times the load. The SRAM power rests on the kit's
SRAM Liberty at the typical corner, whose power data, as read from the
kit's files, are one scalar energy for each pin and condition, with no
dependence on slew or load and none on the clock pins. The same arcs in
the kit's fast files differ from the typical ones by factors from 0.2 to
over 200, so the data do not scale over the corners as characterized
tables would. The ir check also takes each SRAM as its LEF abstract: the
SRAM's current enters at its supply pins, and its own grid is not
analysed. The standard cells' power comes from the kit's characterized
tables. The activity comes from a run without cell delays, so glitch power
is left out.

The echo_clk pad takes 6.18 mW of the pads' 6.21 mW, driving the 10 pF
board load at 50 MHz. In sign-off 6 the scan_out[1] pad took another
6.19 mW, because chain 1 ended on ``u_clk_rst.div_phase``, which toggles at
the echo_clk rate in the function. The chains now end on the reset
synchronisers' second stages, which hold still (``test.rst``).

Static drop
~~~~~~~~~~~

The ir check solves each net with ideal supplies at the six feed points of
``[power.sources]``, under the core load above. IOVDD and IOVSS are not
analysed, since they feed no logic cell or macro. Static drop is linear in
the load, so the drop at 1.25 times the load is the check's figure times
1.25. The locked limit ir_drop_pct of 1.6% (19.2 mV) at the workload's
load in ``signoff/epu_chip.limits.toml`` is therefore the specification's
limit of 2% of 1.2 V (24 mV) at 1.25 times the load. The drops below are
estimates, since the core load includes the SRAMs' estimated power.

=====  ================  =================  =====  ==============================================
Rail   Drop at 1 x       Drop at 1.25 x     Limit  Worst pin
=====  ================  =================  =====  ==============================================
VDD    5.78 mV (0.48%)   7.22 mV (0.60%)    2%     ``clk_delay_37`` (2114.0, 2264.5)
VSS    5.42 mV (0.45%)   6.78 mV (0.56%)    2%     a filler's pin at (1394.4, 1633.0)
=====  ================  =================  =====  ==============================================

The drop at 1 x is the worst pin of the ir check's voltage file of each
rail, as the check's analysis log also gives it. ``make ir-picture``
(``scripts/ir_picture.py``) draws the VDD drop from ``ir/VDD.voltage.csv``:

.. figure:: ../runs/ir_vdd.png

   VDD drop of sign-off 14 at the workload's load. Each pixel (9.5 um) shows
   its worst pin, grey holds no pin and the cross marks the worst pin. The
   blank rectangles are the SRAMs.

The worst VSS pin lies in the clock root at the centre of the die, where
the buf_16 drivers ``clk_branch_acc`` and ``clk_divider`` share the row at
y = 1,633 um, with ``clk_branch_pass``, ``clk_branch_free``,
``clk_forward`` and ``clk_trunk_6`` in the rows beside it.

Current density at 1.25 times the load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make current-density`` ran on sign-off 14's folder as its own check. It
passed with no element over 70% of the DC limit at 1.25 times
the load. The table gives the worst element of each layer, as a share of
the DC limit. The shares are estimates, since the currents include the
SRAMs' estimated power.

==============  ==========  ==========  ==================================================
Layer           VDD         VSS         Worst element
==============  ==========  ==========  ==================================================
Metal1          28.7%       38.8%       VSS rail at (1361 to 1365, 1633), 0.44 um wide
Via1 to Via4    6.3%        8.5%        VSS stack at (1353, 1633), 5 cuts each
Metal5          14.9%       10.4%       VDD strap over a macro at (1873 to 1894, 2693), 2 um
TopVia1         22.3%       23.0%       VSS at (565, 1742), 2 cuts
TopMetal1       10.8%       13.5%       VSS west ring at (386, 1876 to 1882), 4.1 um strip
TopVia2         2.3%        2.7%        VSS west link's array at its feed point, 60 cuts
TopMetal2       12.7%       13.4%       VSS north link finger beside its feed point, 4.6 um
                                        strip
Pad metal       3.3%        1.1%        VDD west pad's TopMetal2 pin beside its link,
                                        3.75 um strip
==============  ==========  ==========  ==================================================

The Metal1 rails lead because each rail carries its row of cells to the
next via stack. The worst one is the VSS rail of the clock root, beside
the worst VSS pin above.

Hand-off views
--------------

The views and the run they come from are listed in ``integration.rst``.
