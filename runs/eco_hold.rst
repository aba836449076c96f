Hold cells of the ECO stage
===========================

The ECO of the final layout adds 125, 43 and 190 cells at the slow,
typical and fast corners (``build/eco/changes_CORNER.txt``), although its
own figures before the repair show no hold end under the stage's margin at
the slow and typical corners and only one at the fast corner. ``make
eco-hold`` (``scripts/eco_hold.tcl``) now times each ECO step's input and
output as the step times them: the same database and SPEF, both modes at
the step's corner, and the stage's hold margin (0.02 ns) and memory clock
pin uncertainty (0.10 ns in place of the constraints' 0.05 ns), which the
script reads from ``flow/eco.tcl``. It ran on the build folder of sign-off
9 (commit 1b53ffc), whose layout is byte for byte that of sign-off 8. The
script fails when an input file, the margin in ``flow/eco.tcl`` or the
memory pins are missing.

Results
-------

From ``build/eco_hold/report.txt``::

    eco hold: before slow       worst   0.163 ns, ends under 0.020 ns:   0, memory inputs worst   0.163 ns, hold cells 422
    eco hold: before shift_slow worst   0.158 ns, ends under 0.020 ns:   0, memory inputs worst   0.163 ns, hold cells 422
    eco hold: after  slow       worst   0.195 ns, ends under 0.020 ns:   0, memory inputs worst   0.195 ns, hold cells 547
    eco hold: after  shift_slow worst   0.194 ns, ends under 0.020 ns:   0, memory inputs worst   0.194 ns, hold cells 547
    eco hold: before typ        worst   0.058 ns, ends under 0.020 ns:   0, memory inputs worst   0.058 ns, hold cells 547
    eco hold: before shift_typ  worst   0.058 ns, ends under 0.020 ns:   0, memory inputs worst   0.058 ns, hold cells 547
    eco hold: after  typ        worst   0.123 ns, ends under 0.020 ns:   0, memory inputs worst   0.123 ns, hold cells 590
    eco hold: after  shift_typ  worst   0.063 ns, ends under 0.020 ns:   0, memory inputs worst   0.123 ns, hold cells 590
    eco hold: before fast       worst   0.027 ns, ends under 0.020 ns:   0, memory inputs worst   0.027 ns, hold cells 590
    eco hold: before shift_fast worst   0.001 ns, ends under 0.020 ns:   1, memory inputs worst   0.027 ns, hold cells 590
    eco hold: after  fast       worst   0.067 ns, ends under 0.020 ns:   0, memory inputs worst   0.067 ns, hold cells 780
    eco hold: after  shift_fast worst   0.067 ns, ends under 0.020 ns:   0, memory inputs worst   0.067 ns, hold cells 780

The hold cells are the instances named ``hold*`` by the repair and
``eco_hold_*`` by the stage's own delay cells. The clock tree stage left
422 of them; the ECO added 125, 43 and 190 (189 from the repair and the
delay cell in front of scan_lockup_11/D at the fast corner).

Reading
-------

- At the slow and typical corners no end was under the margin before the
  repair, and at the fast corner only scan_lockup_11/D in shift mode,
  which the repair does not buffer (its driver's net is a clock in func
  mode) and the stage's delay cell mends. The 357 cells from the repair
  therefore cure no end under the margin. The layout tool's hold repair
  by default also keeps slack in hand at ends that meet the margin, and
  that is where the cells went: with the stage's uncertainty, the memory
  inputs' worst hold rose from +0.163 to +0.195 ns at the slow corner,
  +0.058 to +0.123 ns at the typical and +0.027 to +0.067 ns at the fast.
- With the constraints' own 0.05 ns at the memory clock pins, the fast
  corner's memory inputs read +0.077 ns before the repair and +0.117 ns
  after. Sign-off 9's hold report at the fast corner lists the five
  thinnest core_clk ends of each mode. No memory input is among them, and
  the fifth is at +0.118 ns in func and +0.113 ns in shift, so sign-off
  reads the memory inputs at least that high.
- An earlier note that the fast corner's 189 repair cells gained no slack
  judged them by the worst end alone, scan_lockup_11/D, which they could
  not reach. They widen the memory inputs' hold margin instead.

Hold cells of the clock tree stage
----------------------------------

The clock tree stage repairs hold in one session with the slow and fast
corners loaded. With several corners in one session, a divided clock can
get the slow corner's latency up to its divider at the fast corner too,
and the repair then mends hold misses that one corner at a time does not
show. ``make cts-hold`` (``scripts/cts_hold_cells.tcl``) sorts the
stage's 422 hold cells by the clock of the registers that they feed, and
times the divided clock's registers, echo_div in func mode, with and
without their cells on the stage's placement estimates. It runs one
session for each corner and one with the stage's two. It ran on a copy of
sign-off 9's build folder. From ``build/cts_hold/report.txt``, with the
clock counts of the later sessions, equal to the first, left out::

    cts hold: 422 hold cells, corners fast
    cts hold:   core_clk              403
    cts hold:   ring_clk                4
    cts hold:   echo_div               14
    cts hold:   adc_clk                 1
    cts hold: echo_div, 14 cells before 14 ends, worst hold 0.064 ns with them
    cts hold: echo_div, worst hold -0.005 ns without them
    cts hold: 422 hold cells, corners typ
    cts hold: echo_div, 14 cells before 14 ends, worst hold 0.106 ns with them
    cts hold: echo_div, worst hold 0.007 ns without them
    cts hold: 422 hold cells, corners slow
    cts hold: echo_div, 14 cells before 14 ends, worst hold 0.164 ns with them
    cts hold: echo_div, worst hold 0.019 ns without them
    cts hold: 422 hold cells, corners slow fast
    cts hold: echo_div, 14 cells before 14 ends, worst hold 0.064 ns with them
    cts hold: echo_div, worst hold -0.005 ns without them

Only 14 of the 422 cells serve the divided clock. Without them the fast
corner alone misses hold by 5 ps at those registers, and the typical and
slow corners fall under the stage's 0.05 ns margin, so the 14 cells
together mend a miss that one corner at a time shows; the next section
judges them one by one on the final layout. The two-corner session
reads the fast corner's hold there as the fast-only session does, within
a picosecond, so the trap did not bite in this stage. The other 408 cells
serve undivided clocks. The script fails when the stage's database is
missing, and it was seen to.

Each clock tree hold cell on the final layout
---------------------------------------------

``make hold-cell-need`` (``scripts/hold_cell_need.tcl`` and
``scripts/hold_cell_need.py``) judges each of the clock tree stage's 422
hold cells alone, on the final database with the SPEF view of each
corner, both modes, one corner a session, and the constraints' own
uncertainty. For each cell and scene it takes the worst hold path through
the cell's output, the cell's delay on that path, and the slack less that
delay, which is to first order the path's slack without the cell. Paths
often run through several hold cells, of this stage and of the ECO, so it
also takes the slack less the delays of every hold cell on the path. Each
cell counts at its worst scene. It ran on a copy of sign-off 10's build
folder. From ``build/hold_cell_need/report.txt``::

    hold cell need: 422 cells over 6 scenes: fast shift_fast shift_slow shift_typ slow typ
    hold cell need: without the cell alone, at memory inputs, worst scene: under 0 ns 188, 0 to 0.05 ns 36, over 0.05 ns 177
    hold cell need: without the cell alone, elsewhere, worst scene: under 0 ns 7, 0 to 0.05 ns 7, over 0.05 ns 7
    hold cell need: without every hold cell of the path, at memory inputs, worst scene: under 0 ns 328, 0 to 0.05 ns 48, over 0.05 ns 25
    hold cell need: without every hold cell of the path, elsewhere, worst scene: under 0 ns 11, 0 to 0.05 ns 9, over 0.05 ns 1
    hold cell need: scene of the least slack without the cell: fast 320, shift_fast 2, shift_slow 3, slow 97
    hold cell need: worst setup slack through the cells 5.709 ns

The per-scene lines before these, for the fast corner in func mode::

    hold cell need: fast       421 cells, 1 without a hold path in the mode, without each: under 0 ns 195, 0 to 0.05 ns 43, over 0.05 ns 183; at memory inputs 188, 36, 177; worst -0.128 ns
    hold cell need: fast       the same paths without any hold cell: under 0 ns 339, 0 to 0.05 ns 57, over 0.05 ns 25

By the clock of the path's end in func mode, from the per-cell tables
(``build/hold_cell_need/CORNER.txt``), each cell at its worst scene:

=========  =====  ==========================  ==========================
Clock      Cells  Without it alone            Without every hold cell
                  (< 0 / 0 to 0.05 / > 0.05)  (< 0 / 0 to 0.05 / > 0.05)
=========  =====  ==========================  ==========================
core_clk   403    190 / 36 / 177              330 / 48 / 25
echo_div   14     5 / 7 / 2                   5 / 9 / 0
ring_clk   4      0 / 0 / 4                   4 / 0 / 0
adc_clk    1      0 / 0 / 1                   0 / 0 / 1
=========  =====  ==========================  ==========================

The adc_clk cell, hold10331, lies before the first stage of a FIFO
pointer synchronizer and has a hold path in shift mode alone, where its
end is on core_clk.

Reading
~~~~~~~

- 401 of the 422 cells stand before memory inputs. At the fast corner in
  func mode, 136 paths carry one hold cell, 153 two, 101 three, 23 four
  and 8 five.
- Taken alone, 184 cells look surplus by more than 0.05 ns, but most sit
  in series with other hold cells on the same path. Without every hold
  cell of its path, 339 paths miss hold and 57 fall inside the stage's
  0.05 ns margin; 26 keep more than 0.05 ns, and 6 of them, all before
  memory inputs, more than 0.10 ns, the stage's margin there with the
  memories' extra 0.05 ns. At most those 26 cells were made surplus by
  the final layout's wires; every other cell is needed, to first order,
  at some corner and mode.
- For 100 cells the least slack without them is at the slow corner, not
  the fast. The memories' write hold times grow more from the fast
  corner to the slow than the paths' delays do: in the kit's Liberty of
  the 1024x64 memory, A_DIN's hold at small slews is 0.41 ns fast and
  1.05 ns slow.
- The worst setup slack through any of the cells is +5.709 ns (slow, func),
  so they cost no setup.
- The figures are first order: the cell's input load and wire are not
  taken off its driver, and only the worst path through each cell counts.
  They rest on the views' SPEF, whose wide clock nets read 42 ps less
  core_clk skew at the fast corner than the default width that the
  sign-off extraction takes (``runs/spef_compare.rst``).
- The scripts fail when a file is missing, when more than one corner is
  loaded, when the clock tree DEF names no hold cell, when none of its
  cells is in the database (seen on the placement database), and when a
  table row cannot be parsed; each was seen to fail.

The ECO without its padding
---------------------------

In a scratch copy of sign-off 10's build folder, ``flow/eco.tcl`` was
run once with the hold repair told to keep nothing in hand at ends that
already meet the margin, and the GDS stage after it. The scratch edit was
not committed, and the build folder was put back afterwards. The ECO then
changed nothing at the slow and typical corners and, at the fast corner,
added 17 hold buffers and the delay cell before scan_lockup_11/D and
resized 10 cells. From ``build/eco/changes_fast.txt``::

    before   fast         setup   -0.000  hold    0.031 ns
    before   shift_fast   setup   23.191  hold    0.001 ns
    cells added 18, resized 10, removed 0
    after    fast         setup   -0.000  hold    0.067 ns
    after    shift_fast   setup   23.192  hold    0.055 ns

The sign-off command's slack and electrical checks ran on that layout
alone (``signoff run signoff/epu_chip.toml --only slack,electrical
--out build/signoff-slack-nopad``, 29 s) and passed::

    PASS  electrical   19 of 19 items passed, 28 s
    PASS  slack        42 of 42 items passed, 28 s
    figures: period_ns=10 setup_slack_ns=0 hold_slack_ns=0.065307

The worst hold slack of each mode and corner, from the command's hold
reports, against sign-off 10, in ns:

=====  ===============  ====================  =====================
Mode   Corner           Sign-off 10 (padded)  ECO without padding
=====  ===============  ====================  =====================
func   fast_1p32V_m40C  +0.107                +0.066
func   typ_1p20V_25C    +0.194                +0.154
func   slow_1p08V_125C  +0.334                +0.299
shift  fast_1p32V_m40C  +0.087                +0.065
shift  typ_1p20V_25C    +0.205                +0.141
shift  slow_1p08V_125C  +0.310                +0.217
=====  ===============  ====================  =====================

Setup was the same in both. Without the padding the final database has
440 hold cells in place of 780 and 3,287,337 um2 of design area in place
of 3,290,494 um2 (the layout tool's area report, macros included). The
worst hold end at the fast corner in func mode becomes
u_core.u_seq.stream_start's scan data input, on echo_div to core_clk, at
+0.066 ns, followed by a memory input of u_acc3 at +0.073 ns.

We keep the padded ECO. It costs 3,157 um2, 0.1% of the design area, and
buys 22 to 41 ps of hold at the fast corner, where the memories' fast
view is characterized at -55 C against the cells' -40 C. Taking it out
would also change the layout that sign-offs 8 to 11 ran on.

Not done
--------

The power that the 340 padding cells draw was not measured, and the
layout without them had no whole sign-off run. The clock tree stage's
hold cells were judged one by one to first order only, and none was taken
out to time the layout without it. The layout stays as it is: sign-offs
8 to 11 pass every hold check with it.
