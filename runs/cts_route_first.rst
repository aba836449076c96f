First clock tree and routing
============================

We ran ``make route clock-check`` from a clean checkout at commit f9e0cd0
(FFT_WIDTH = 20, 35,490 cells after synthesis, placed slack -0.326 ns with
ideal clocks). The clock tree stage and the routing stage take about a
minute together, detailed routing on eight threads. Both stages time
func and shift mode at the slow and the fast corner in one session. The
clock check runs once for each corner.

Clock tree
----------

core_clk is built by hand down to the taps, and the tree builder makes
only the local trees below them:

- The trunk runs from the core_clk pad up the west channel, east along the
  south band and up the spine to the root between macro rows 1 and 2,
  with seven buffers over its 2,272 um.
- At the root, the two clock gates and a small buffer for the free branch
  feed one driver each. Each driver feeds a spine driver in the middle of
  each half band where its branch has loads (eight in all).
- Each spine net carries the taps of its half band, at a pitch of about
  330 um, and the memories' own clock buffers. A slot with fewer than 24
  loads gives them to its nearest larger neighbour. There are 21 taps.
- The test clock muxes take core_clk from the nearest spine, the echo
  divider and the echo_clk register from buffers of their own at the root.
- After the tree builder, delay buffers ahead of the taps bring every tap
  to the latest one, and ahead of the memory buffers to 0.30 ns before it
  (102 delay buffers in all).
- The trunk, branch, spine and memory nets route at twice the width and
  spacing.

Arrivals along the tree at the slow corner, on estimated wires, from
``build/cts/clock.rpt`` and the clock check:

========================================  ============
Point                                     Arrival (ns)
========================================  ============
core_clk pad cell input                   0.30
pad cell output                           0.48
root (end of the trunk)                   1.38
branch drivers                            1.75 to 1.86
spine drivers                             1.99 to 2.17
register and memory clock pins            2.55 to 2.97
========================================  ============

================  =========  =========  =========
Figure            slow       typical    fast
================  =========  =========  =========
Insertion (ns)    2.973      1.902      1.303
Skew (ns)         0.426      0.266      0.190
Memory lead (ns)  0.176      0.115      0.074
================  =========  =========  =========

Insertion is the latest register or memory clock pin from the core_clk
port, the board's drive into the pad included. Skew is the spread of late
arrivals over the 3,817 register and 16 memory clock pins, the memories
0.30 ns early by design. Memory lead is the least margin by which a
memory's clock comes before the registers that take its read data. The
check was seen to fail twice: with ``MAX_SKEW=0.3`` (skew 0.375 ns over
0.300 ns, exit 1), and on a copy of an earlier database in which one tap
and its five delay buffers were taken out and its 38 loads hung on the
spine (skew 0.719 ns over 0.600 ns, exit 1).

Cause and fix
-------------

The tree builder balances each tap's tree alone. On the plain structure
the taps ended between 0.01 and 0.47 ns below their inputs, and the
registers spread from 2.17 to 2.81 ns. Delay buffers ahead of the early
taps, in rounds of measurement, cut this to a spread of 0.15 ns among the
taps. The tree builder also drove up to 11 loads from a tap, where
Liberty allows 8; it keeps the limit at the taps once the design carries
``set_max_fanout 8``.

With the echo divider on a tap, the echo_div registers came 1.2 ns after
the taps (divider, mux and tree), and hold from core_clk into them failed
by 0.65 ns. The divider's output also fed the scan chain and div_phase as
data, on a clock net that the repair leaves alone (hold -0.69 ns). The
divider now has a buffer of its own at the root, and its data loads a
buffer of their own. In shift mode the divider lies on the path from
rst_n, and sign-off holds such registers within 1 ns of the mean clock
arrival, so the divider is held within 0.8 ns of the taps. The echo_clk
register then gets delay until the pads see the 5 ns lead of the
waveform (0.044 ns off at the slow corner).

The first route was timed with the LEF's wire values (0.09 fF/um), and
the extraction of the routed layout gave 0.140 fF/um on signal nets and
0.112 on clock nets. Setup that met by 0.83 ns after the tree came out at
-0.032 ns after routing. Both stages now estimate with the extracted
values.

A partial sign-off run on a later route then failed hold from core_clk
into the echo_div registers (-0.157 ns at the slow corner) and into the
memories in shift mode (-0.057 ns at the fast corner), and read a mean
core_clk arrival of 2.21 ns where this flow read 2.8. Each structure net
had the name of its driving buffer, and sign-off's SPEF reader, meeting
a net and an instance under one name, left all of them without
parasitics: the trunk, branches and spines were timed with no wire. The
nets are now named clknet_*. With their parasitics read, sign-off's mean
arrival is 2.77 ns and its hold is met with margins of 0.1 ns over the
SDC at the memory and echo_div clock pins, where the broken run had
seemed to ask for 0.25 and 0.35.

The same run found the test_mode pad over its slew limit (1.295 ns
against 1.2) and a memory read pin over its load limit (68 fF against
64). test_mode is constant in both modes, so the timer gives its 4 mm net
no slew; the repair after the tree now lifts the case for design repair,
which runs with a 20% margin. With the layout tool's noise cures turned
off (``tools/noise_cures_off.tcl``), that design repair adds 263 buffers
in place of 454.

=======================================  ===========================  ===========================
Change                                   Before                       After
=======================================  ===========================  ===========================
Delay buffers ahead of early taps        registers 2.17 to 2.81 ns    skew 0.375 ns
``set_max_fanout 8`` for the tree        tap fanout up to 11          8
Divider fed from the root, data          hold -0.65 and -0.69 ns      hold +0.242 ns (slow)
buffered
Extracted wire values in estimates       routed setup -0.032 ns       routed setup +0.36 ns
Divider within 0.8 ns of the taps        divider 1.24 ns ahead        0.75 ns ahead
Net names apart from instances           sign-off hold -0.157 ns,     sign-off hold +0.048 ns,
                                         264 nets without wire        all nets read
test_mode case lifted for repair         slew 1.295 ns (limit 1.2)    electrical passes
Noise cures off                          454 repair buffers           263
Capacity cuts 0.55 and 0.4               2 gcell edges over           none
=======================================  ===========================  ===========================

Timing
------

==========================  =========  =========  =========  =========
Scene                       Setup WNS  Setup TNS  Hold WNS   Hold TNS
==========================  =========  =========  =========  =========
After the tree, slow        -2.442     -42.210    -0.359     -13.470
After repair, slow          0.000      0.000      0.242      0.000
After repair, fast          0.000      0.000      0.077      0.000
After repair, shift slow    -4.332     -4.332     0.242      0.000
After repair, shift fast    0.000      0.000      0.067      0.000
Global route, slow          0.000      0.000      -0.051     -0.102
Global route, fast          0.000      0.000      0.000      0.000
Routed, slow                0.000      0.000      0.101      0.000
Routed, fast                0.000      0.000      0.048      0.000
Routed, shift slow          -6.745     -6.745     0.101      0.000
Routed, shift fast          -0.169     -0.169     0.060      0.000
==========================  =========  =========  =========  =========

Figures are in ns: on estimated wires after the tree, on the global
routes, and on one extraction of the routed wires for both corners. The
zero setup slack in func mode is a lockup latch that borrows time
(scan_lockup_8, behind the echo_clk register). The two hold misses at
global route are gone on the extracted wires. The worst register ends
after routing::

    u_core.u_load.part_low[3][21]$_DFF_PN0_/D              13.50   13.18    0.32 (MET)
    u_core.u_load.part_low[3][20]$_DFF_PN0_/D              13.51   13.13    0.37 (MET)
    u_core.u_fft.u_butterfly.re_high[26]$_DFF_PN0_/D       13.74   13.29    0.44 (MET)

Before repair, the worst ends were the accumulator's control registers
(u_core.u_acc.hold at -2.44 ns), which setup repair closed. It added 853
cells, 345 of them hold buffers, and rebuilt 53 cones of logic. The
longest chain of its rebuffer cells is 7.

The shift mode misses are all one end, the echo_clk port. Its register
fires on the falling edge, 25 ns into the 50 ns shift period, and the
shift SDC gives it the 20 ns output delay of every port, which leaves
4.7 ns for the tree, the register and a pad into 10 pF (about 8.5 ns at
the slow corner). No clock tree meets that. The delay that aligns
echo_clk with echo_data in func mode adds 1.1 ns to it.

Routing
-------

Signals route on Metal2 to Metal5. Global routing takes capacity cuts of
0.55 on Metal2, 0.4 on Metal3 and 0.1 on Metal4 and Metal5, and the stage
stops at any gcell edge over its cut capacity.

==================================  ==========================
Figure                              Result
==================================  ==========================
Global route overflow               0 gcell edges
Tightest gcell                      96% of what detailed
                                    routing can fill
Antenna nets, global route          3, none after repair
Antenna nets, detailed route        0
Router violations                   320, all on supply vias
Wire (Metal2 to Metal5)             2.60 m, 22 / 30 / 23 / 23%
Cell area                           3,287,698 um2, 54%
==================================  ==========================

Overflow came and went with small changes: 4 edges at cuts of 0.65, 0.5
and 0.15, 1 edge at 0.65, 0.5 and 0.1, none at 0.6 and 0.45, and 2 again
once design repair had added its buffers. The tight spots lie in the
narrow gaps between the table column and the echo stream region, near
(2,700, 1,640) and (2,700, 2,490) um. At 0.55 and 0.4 none is left.

All 320 router violations are cut shorts and cut spacings of TopVia2 on
VDD and VSS in the power grid's pad links, at the middle of the west and
east sides and at the pad links of the north and south sides. They are
already there in the placed database, where the router's checker finds the
same 320.
No signal net has a violation.

Sign-off, in part
-----------------

We ran the sign-off command on ``build/route/epu_chip.def`` with a copy of
the configuration that names it (not committed), for placement, grid,
routing, antenna, slack, clocks and electrical. It extracts its own
parasitics, a corner at a time.

==========  ======  ==================================================
Check       Result  Items
==========  ======  ==================================================
placement   PASS    3 of 3
grid        PASS    11 of 11
antenna     PASS    1 of 1
electrical  PASS    19 of 19
clocks      PASS    16 of 16
slack       FAIL    40 of 42, the echo_clk output in shift mode misses
                    by 4.23 ns (slow) and 0.85 ns (typical)
routing     FAIL    4 of 5, the 54 port nets reach TopMetal2, and the
                    router's violations are 0
==========  ======  ==================================================

Its worst hold is +0.048 ns (fast corner, both modes, into the curve
memory), and its func setup slack is 0.000 at every corner (the lockup
latch). Its mean core_clk arrival is 2.77 ns at the slow corner, and the
registers lie between 2.70 and 2.84 ns. Its clock_skew_ns figure reads
1.51 ns: the sinks it lists run from the echo divider (2.05 ns) to the
lockup latches (3.44 ns), which it times at their falling edge.

Open
----

- The shift SDC's output delay on echo_clk, launched on the falling edge,
  cannot be met (-4.23 ns at the slow corner by sign-off).
- The routing check fails its top layer item: the 54 port nets have their
  pins on TopMetal2 at the bond pads, above the Metal5 limit.
- The router's checker counts the 320 TopVia2 faults of the pad links,
  which sign-off's routing rules item does not.
- With the routed extraction of this flow, each port net carries 1.2 pF
  of bond pad plate (its pins on Metal3 to TopMetal2 over the Metal1 and
  Metal2 obstruction), and the board's buf_4 drive then takes 1.7 ns to
  the pad cell at the slow corner. The clock check on the routed
  database and its SPEF reads an insertion of 4.44 ns from the core_clk
  port there (2.74 ns from the pad cell's input) and a skew of 0.47 ns.
  Sign-off's extraction gives the port net 0.24 pF.
- Slack after routing rests on one extraction for both corners. The hold
  margins at the memories and the echo_div registers were checked
  against sign-off on this one layout, not derived.
- Placement's own design repair still runs with the noise cures on.
- DRC, LVS, power and IR drop were not run on this layout, and no GDS was
  made. The equivalence check was not run on the routed netlist.

Later finding
-------------

The hold margin of 0.1 ns over the SDC at the echo_div clock pins, named
above, never took effect. The clock tree stage gathered those pins while
the shift mode was current, where echo_div is not defined, so the
margin's list was empty; sign-off 8's stage log shows the warning
(``signoff_ninth.rst``). The note above that the echo_div margin was
checked against sign-off therefore does not stand; only the margin at the
memories' clock pins took effect. Commit 1b53ffc removed the echo_div
margin and its list, and the ECO stage repairs hold at those registers.
The record above is left as it was written.
