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
``make signoff``           synth, floorplan, pdn, place, cts, route, gds and
                           views, then ``signoff run signoff/epu_chip.toml``
                           and ``make own-checks``; prints a summary
``make own-checks``        every own check, each to
                           ``build/signoff/own/CHECK.log``
``make views``             the hand-off views in ``build/views``
``make current-density``   current density of the last sign-off run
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
Power, drop and current density are taken at the typical corner, where
the command computes the workload's power. A check that cannot run fails,
so "not run yet" means that no layout has reached that check.

======================  ==================  ======================  ==============================  ====
Target                  Limit               Check                   Last figure                     Run
======================  ==================  ======================  ==============================  ====
Setup, func mode        WNS >= 0 at 10 ns   ``slack``               not run yet
Setup, shift mode       WNS >= 0 at 50 ns   ``slack``               not run yet
Hold, both modes        >= 0, slow and      ``slack``               not run yet
                        fast corners
Static IR drop          2% of 1.2 V at      ``ir`` (1.6% at 1 x)    VDD 6.04 mV, VSS 7.06 mV        E
                        1.25 x the load                             (0.50%, 0.59%) at 1.25 x
Current density         70% of the DC       ``current_density.py``  45.6% of DC (VSS Metal1 rail)   E
                        limit at 1.25 x
core_clk insertion      <= 3.5 ns from      ``clock_check.tcl``     not run yet
                        the pad
core_clk skew           <= 0.6 ns           ``clock_check.tcl``     not run yet
                                            and ``clocks``
Utilization             53% +- 3            ``check_floorplan.py``  53.5%, PASS                     D
                                            (``placement`` gives
                                            utilisation_pct)
Signal layers           Metal1 to Metal5    ``routing`` and         Metal2 to Metal5, PASS          D
                                            ``check_floorplan.py``
TM2 spacing             5 um beside lines   ``tm2_spacing.py``      not run yet
                        over 5 um wide for
                        over 50 um
Scan chains             every chain shifts  ``scan_shift_sim.py``   4 chains, 0 mismatches          C, D
Four-state reset        no control output   ``reset_xcheck.py``     9 outputs known from 200 ns     C, D
                        is X after reset                            to 5,200 ns, PASS
======================  ==================  ======================  ==============================  ====

Checks named without an extension (``slack``, ``ir``) are the sign-off
command's own. The others are our scripts in ``scripts/``.

Runs
~~~~

A
  ``signoff run --only power,ir`` on a scratch copy of the configuration of
  commit a2e9199, whose ``def`` named a scratch routing of the placed
  database that ``make place`` had built before commit 64719e9. That
  routing has no clock tree and stopped after three rounds of detailed
  routing with 320 router markers. The workload gave 55.5 mW over the pass
  window. The command cannot run power or ir on a placed DEF, since it
  extracts parasitics first ("extraction found no routed net").
B
  The same on a routed layout with its clock tree, from a trial of the
  clock tree and routing stages in a clean clone ahead of their commit.
  Its flow reports a setup WNS of 0.000 ns in func mode and -6.7 ns in
  shift mode at the slow corner, with 320 router markers. The workload
  gave 71.7 mW over the pass window (59.2 mW in cells and macros, 8.5 mW
  of it in the clock). In a scratch copy of the DEF, 157 instances were
  renamed, because their names are also net names and the command's
  netlist reader refused the layout ("Cannot add cell
  \clk_branch_acc because a signal with the same name was already
  created").
C
  The hand-off netlist that ``make views`` wrote from layout B, with the
  chains file of that trial. The reset check also passed on the RTL.
D
  ``make own-checks`` in a clean clone of commit eb94bed with a build
  folder of its own, on that clone's placement and on a netlist that
  ``make views`` wrote from it. The grid checks read run A there, and
  clock-check and tm2-spacing failed, since neither the clock tree stage
  nor the GDS existed in that commit.
E
  The last recorded run on commit e1a0d56's layout, a whole ``signoff
  run``. Its power and ir checks passed. The run was stopped in the drc
  check's density rules, before it wrote ``report.json``, so its figures
  are read from the check folders ``power``, ``ir`` and ``bench``.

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

Own checks
----------

``make own-checks`` runs these make targets in turn:

===================  ==============================  ==================================
Target               Script                          Reads
===================  ==============================  ==================================
``scan-shift``       ``scripts/scan_shift_sim.py``   hand-off netlist, chains file
``reset-xcheck``     ``scripts/reset_xcheck.py``     RTL and hand-off netlist
``clock-check``      ``scripts/clock_check.tcl``     clock tree database, each corner
``tm2-spacing``      ``scripts/tm2_spacing.py``      final GDS
``current-density``  ``scripts/current_density.py``  sign-off run's ir folder and DEF
``floorplan-check``  ``scripts/check_floorplan.py``  placed DEF and floorplan outline
===================  ==============================  ==================================

The scan and reset checks are described in ``test.rst``.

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

- ``--share 0.3`` on run B: 4 segments of a VSS Metal1 rail over.
- A copy of run B's VSS file with a letter in a current: "cannot read ...
  not a number".
- A copy with one Metal1 row moved to y = 1.5 um: "lies on no supply metal
  of VSS".
- A copy with the last column renamed: "the header is not ...".
- A technology LEF without the Metal2 to Metal5 limits: "no DCCURRENTDENSITY
  value is read for the layer" for Metal3, Metal4 and Metal5.
- A folder with no ir files: "cannot run".

The worst element of each layer in the last run is given in the next
section.

IR drop and current density at the peak workload
------------------------------------------------

The power and ir checks load the grid with the chip's power over one pass
of the workload bench, the busiest stretch of a measurement. Every figure
in this section comes from run E, the last recorded run on commit
e1a0d56's layout, at the typical corner (typ_1p20V_25C) in func mode.

Power window
~~~~~~~~~~~~

The window is set by the bench run ``test=workload``, which prints it as
FIGURE power_from_ns and FIGURE power_to_ns in ``bench/run.test=workload.log``.
``[power]`` in ``signoff/epu_chip.toml`` names both figures.

========  ============  =========================================
Bound     Time          Note
========  ============  =========================================
From      4,776,537 ns  last accumulated sample of a measurement
To        4,941,735 ns  its record
Length    165,198 ns    16,520 core_clk cycles
========  ============  =========================================

Power
~~~~~

A whole run gives these figures in ``report.json`` as power_mw,
macro_power_mw and pad_power_mw. Run E has no report, so we summed
``power/instances.tsv`` by master: the SRAMs (``RM_IHPSG13_*``), the pad
ring (``sg13g2_IOPad*``, ``sg13g2_Corner``, ``sg13g2_Filler*``) and the
standard cells. The same sums on run B's folder give exactly the figures
of its report.

================  ==========  ===================================
Part              Power (mW)  Rail
================  ==========  ===================================
Standard cells    32.19       VDD and VSS
SRAMs, 12         41.71       VDD and VSS
Core load         73.90       VDD and VSS, as the ir check loads each
Pads              12.40       pads' own, left out of the ir check
Total             86.29       power_mw
================  ==========  ===================================

The core load agrees with the total power of 7.39e-02 W that the ir check
logs for each net (``ir/VDD.log``, ``ir/VSS.log``), which is 61.6 mA at
1.2 V. The SRAMs divide as follows:

=========================================  ==========  ==========
SRAMs                                      Macro       Power (mW)
=========================================  ==========  ==========
FFT banks ``u_fft.u_bank0`` to ``bank3``   1P_1024x64  36.57
Twiddle table ``u_tables.u_twid``          1P_1024x32  3.91
Curve, map and window tables               1P_1024x32  1.03
Accumulators ``u_acc.u_acc0`` to ``acc3``  2P_1024x32  0.21
=========================================  ==========  ==========

The kit ships every SRAM's Liberty at the slow, typical and fast corners,
each with its power tables, so the SRAM figures rest on the kit's typical
view as the cells' do and are not estimates. Note that the activity comes
from a run without cell delays, so glitch power is left out.

Two pads take 12.37 mW of the pads' 12.40 mW, 6.18 mW each. One is
echo_clk. The other is scan_out[0], because chain 0 ends on
``u_clk_rst.div_phase``, which toggles at the echo_clk rate in the
function and drives the 10 pF board load through its pad.

Static drop
~~~~~~~~~~~

The ir check solves each net with ideal supplies at the six feed points of
``[power.sources]``, under the core load above. IOVDD and IOVSS are not
analysed, since they feed no logic cell or macro. Static drop is linear in
the load, so the drop at 1.25 times the load is the check's figure times
1.25. The locked limit ir_drop_pct of 1.6% (19.2 mV) at the workload's
load in ``signoff/epu_chip.limits.toml`` is therefore the specification's
limit of 2% of 1.2 V (24 mV) at 1.25 times the load.

=====  ================  =================  =====  ===================================
Rail   Drop at 1 x       Drop at 1.25 x     Limit  Worst pin
=====  ================  =================  =====  ===================================
VDD    4.83 mV (0.40%)   6.04 mV (0.50%)    2%     ``FILLER_485_2211`` (1456.3, 2226.4)
VSS    5.64 mV (0.47%)   7.06 mV (0.59%)    2%     ``clk_delay_143`` (1391.2, 1632.7)
=====  ================  =================  =====  ===================================

The drop at 1 x is the ir check's worst case in ``ir/VDD.log`` and
``ir/VSS.log``. ``scripts/ir_picture.py`` prints it with the worst pin and
the figure at 1.25 x from ``ir/NET.voltage.csv``::

   python3 scripts/ir_picture.py RUN/ir/VDD.voltage.csv runs/ir_vdd.png
   python3 scripts/ir_picture.py RUN/ir/VSS.voltage.csv build/ir_vss.png --net VSS --supply 0

.. figure:: ../runs/ir_vdd.png

   VDD drop of run E at the workload's load. Each pixel (9.5 um) shows its
   worst pin, grey holds no pin and the cross marks the worst pin. The
   blank rectangles are the SRAMs.

The VDD drop is largest in the northern logic band and reaches 2.17 mV in
the southern one. The worst VSS pin lies in the clock root at the
centre of the die, where the buf_16 drivers ``clk_branch_pass``,
``clk_branch_acc``, ``clk_divider`` and ``clk_trunk_6`` share a row.

Current density at 1.25 times the load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the own check as ``make current-density`` does, on run E's folder::

   python3 scripts/current_density.py --run RUN --config signoff/epu_chip.toml \
     > build/signoff/own/current-density.log

It passed with no element over 70% of the DC limit at 1.25 times the load.
The table gives the worst element of each layer, as a share of the DC
limit.

==============  ==========  ==========  ==================================================
Layer           VDD         VSS         Worst element
==============  ==========  ==========  ==================================================
Metal1          29.3%       45.6%       VSS rail at (1361 to 1365, 1633), 0.44 um wide
Via1 to Via4    6.4%        10.0%       VSS stack at (1353, 1633), 5 cuts each
Metal5          14.8%       10.1%       VDD strap over a macro at (1873 to 1894, 2693), 2 um
TopVia1         21.8%       23.9%       VSS at (565, 1742), 2 cuts
TopMetal1       17.1%       7.7%        VDD west ring beside its feed point, 4.1 um strip
TopVia2         2.1%        2.1%        VDD at (1992, 2907) beside its feed point, 10 cuts
TopMetal2       2.9%        9.0%        VSS north pad link beside its feed point, 4.7 um strip
Pad metal       under 0.1%  under 0.1%  bond pads and pad-ring pins, Metal3 to TopMetal2
==============  ==========  ==========  ==================================================

The Metal1 rails lead because each rail carries its row of cells to the
next via stack. The worst one is the VSS rail of the clock root, beside
the worst VSS pin above. The same rail was worst in run B, at 31.8%.

Hand-off views
--------------

``make views`` writes these from the final layout (``build/final``), the
same DEF that sign-off reads. Each corner's session loads that corner
alone, because a session with several corners gives the fast view the
slow corner's clock-to-output.

=================================  =============================================
File in ``build/views``            Made by
=================================  =============================================
``epu_chip.gds``                   copy of ``build/final/epu_chip.gds``
``epu_chip.lef``                   write_abstract_lef -bloat_occupied_layers
``epu_chip.v``                     write_verilog, every instance
``epu_chip.func.sdc``,             write_sdc after each mode's constraints,
``epu_chip.shift.sdc``             with the clocks propagated
``epu_chip_CORNER.spef``           extract_parasitics with the kit's OpenRCX
                                   rules: max for slow, nom for typical, min
                                   for fast
``epu_chip_CORNER.lib``            write_timing_model in func mode, from the
                                   func constraints without set_driving_cell
=================================  =============================================

CORNER is slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C. Note that
write_timing_model leaves out the exceptions with -to (scan_out, irq and
fault), so the model is tighter there than sign-off. The written SDC
drops the comments, and the reasons for each exception stay in
``constraints/``.

The own checks of the second whole run read the views of its final
layout (``runs/signoff_second.rst``). In run E's layout no name is both an
instance and a net, so the renaming of run B is no longer needed.
