Back-end fixes after the first route
====================================

We ran ``make route clock-check`` from a clean checkout at commit 6c0d413
(35,534 cells after synthesis) and the sign-off command on
``build/route/epu_chip.def`` with a copy of the configuration that names it
(not committed), for slack, clocks, electrical, routing, antenna, grid and
placement. The comparison is with the sign-off run on the route of
f9e0cd0 that ``cts_route_first.rst`` records.

echo_clk in shift mode
----------------------

The echo_clk register was clocked on the falling core_clk edge in both
modes. In shift mode it launched 25 ns into the 50 ns period, and the
shift SDC's 20 ns output delay left 5 ns for the tree, the register and a
pad into 10 pF::

    fail output_setup/shift/slow_1p08V_125C: -4.2333 ns (at least 0),
      u_core.u_clk_rst.echo_clk_out$_DFF_NN0_/Q to echo_clk

The register now takes its clock from a clock mux of its own
(``u_forward_mux``), the inverted core_clk in func mode and core_clk in
test mode. The clock tree feeds both mux inputs from the echo_clk buffer
at the root, so the balancing that gives the pads their 5 ns lead in func
mode is unchanged. The func SDC needs no change, because its echo_clk
still comes from core_clk's falling edge through the inverter, the mux and
the register, and its edges {4 6 8} hold.

In shift mode the register is a rising-edge flop on a branch of its own.
Three details of the scan stitch followed from that:

- A chain no longer ends on a flop that drives a pad. The echo_clk
  register had been picked to end chain 2, which hung the scan_out wire on
  the forwarded clock.
- The lockup latch behind the register is clocked from the mux's core_clk
  input. On the mux output it would see the falling edge in func mode, and
  the clock check read it as a sink 5 ns late (skew 5.70 ns).
- Lockup latches now stand beside the launching flop. Halfway to the next
  branch, the latch's wire added 58 fF to the echo_clk register's output
  and 0.5 ns to the port.

The extra load on test_mode showed a hazard in the clock tree stage.
Timing repair had rebuilt that net with two inv_1 after design repair had
sized it, and sign-off read 2.79 ns of slew at the mux select pins against
2.51. Design repair, with the case on test_mode lifted, now runs again
after timing repair.

Pad link vias
-------------

The router's 320 violations (150 cut shorts and 170 cut spacings on
TopVia2) lay where a TopMetal2 strap crosses the ring inside a pad link.
pdngen had drawn its own via array there, and the link's array, on another
grid, overlapped it. The grid script now cuts each link's overlap around
every TopVia2 array already drawn, keeps the 1.06 um cut spacing from it
and fills the pieces with the kit's 0.9 um cuts at 1.96 um. The links have
2,185 cuts in 15 arrays, where they had 2,428 in 10.

Placement estimates
-------------------

Placement timed its wires at the LEF's 0.09 fF/um and ran its design
repair with the noise cures on. It now uses the extracted values of the
later stages (0.140 fF/um on signal nets, 0.112 on clock nets) and the
placement hook that turns the cures off. On the same netlist, echo_valid
reads -0.436 ns at placement where it read +0.394, and the clock tree's
repair adds 553 cells in place of 1,240, with no chain of rebuffer cells
(11 before).

Routed repair
-------------

The first sign-off run of this series failed electrical on one net
(``_07709_``, 2.749 ns of slew against 2.507 at the slow corner). Its
detailed route runs 430 um east around a memory and back, 0.17 pF where
placement estimated 0.08 and the global route 0.11. The routing stage now
extracts the wires after the first detailed route, repairs slew and load
once more with the fillers lifted (5 buffers in 4 nets) and routes the
changed nets again. The net then has 0.55 ns of slew on the flow's
extraction.

Results
-------

=========================================  ========================  ========================
Figure                                     f9e0cd0                   6c0d413
=========================================  ========================  ========================
Shift echo_clk setup, slow / typ / fast    -4.233 / -0.855 / +0.920  +21.587 / +24.697 / +26.275
Func echo output setup, slow (ns)          +4.769                    +5.080
Func echo output hold, slow (ns)           +3.598                    +3.509
echo_clk port edge, slow (ns)              22.978                    22.945
Func setup, slow, worst register end (ns)  +0.496                    +0.490
Func setup, fast, worst register end (ns)  +3.083                    +3.492
Hold, fast, both modes (ns)                +0.048                    +0.008
Router violations                          320                       0
Sign-off slack                             40 of 42                  42 of 42
Sign-off electrical                        19 of 19                  19 of 19
Sign-off routing                           4 of 5                    4 of 5
Cell area (um2)                            614,510                   616,843
Wire (m)                                   2.59                      2.54
=========================================  ========================  ========================

The echo_clk port edge is the capturing edge at the port in the func
setup check, 15 ns plus the clock's latency through the register and the
pad. Sign-off's func setup WNS is 0.000 at every corner, a lockup latch
behind the echo_clk register that borrows time (``scan_lockup_11``). In
shift mode the setup WNS is +20.352 ns at slow (irq) and +23.492 at fast,
and TNS is zero everywhere. The worst hold is +0.196 ns at slow and +0.008
at fast, in both modes, into the curve memory (A_DIN[22]).

The clock check passes at the three corners: insertion 3.007 ns and skew
0.388 ns at slow, 1.306 and 0.160 at fast. The bench, the scan shift
check on the placed and the routed netlist, the reset check on the
synthesized and the routed netlist, the flow checks and the floorplan
check pass.

Open
----

- The routing check still fails its top layer item: the 54 port nets have
  their pins on TopMetal2 at the bond pads, above the Metal5 limit.
- Hold at the fast corner is met by 8 ps at the curve memory's inputs. The
  clock tree stage keeps 0.1 ns over the SDC there, and routing took most
  of it.
- The scan test notes in ``doc/test.rst`` still describe the echo_clk
  register as a falling-edge flop at a chain's head, and lockup latches
  halfway between the flops.
- DRC, LVS, power and IR drop were not run on this layout, and the
  equivalence check was not run on the routed netlist.
