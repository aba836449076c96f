RTL freeze
==========

The RTL is frozen at commit bce1c9a, the last change to rtl/ (the
echo_clk register takes the rising core_clk edge in test mode, which the
first whole sign-off run called for). From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

==========================  ==========================================
Figure                      At the freeze
==========================  ==========================================
FFT_WIDTH                   20
Cells after synthesis       35,534 (34,256 without buffers and ties)
Registers                   4,099
Macros, pads                12 SRAM macros, 54 signal and 22 supply pads
Die                         3,259 x 3,259 um
Core                        2,468.64 x 2,472.12 um, corner at 393.12 um
Utilization at floorplan    52.9% (cells at their scan twins' area)
Bench                       10 runs pass, 16,520 cycles a measurement
Coverage                    99.5% of lines, 98.8% of branches
Mutants                     90% of all and 85% of control caught
==========================  ==========================================

The outline is now fixed in flow/flow.mk (CORE_SIDE), and the floorplan
no longer follows the netlist's area. The cell figures are from
``make synth`` at commit d05ab6b, whose RTL is that of bce1c9a; coverage
and mutants are from the first whole sign-off run, whose RTL differs only
in the echo_clk register's clock.
