First floorplan and placement
=============================

We ran ``make place`` on the netlist at FFT_WIDTH = 20 (35,497 cells,
4,099 registers, 12 macros, 76 pads), with the committed constraints and
four threads. Timing is the slow corner in func mode with ideal clocks,
the SDC's 5% derates and 0.3 ns setup uncertainty, and wires estimated
from placement. The scan chains were stitched after global placement.

==============================  ==========================================
Figure                          Result
==============================  ==========================================
Die                             3,259 x 3,259 um
Core                            2,468.64 x 2,472.12 um, corner at 393.12 um
Utilization, floorplan          52.9% (cells at their scan twins' area)
Utilization, placed             53.5%
Scan flops                      4,099, all on the four chains
Placed WNS / TNS                0.000 ns / 0.000 ns
Global route overflow           1 track (23,092 on the first routes)
Floorplan check                 PASS
==============================  ==========================================

The die is larger than the 3.15 mm first estimate. From the die edge, we
keep 70 um for the seal ring, 70 um for the bond pads outside the pad
cells, 180 um of pad cells and 70 um for the pad links and the two core
rings, so the core sits 393 um in, and 53% utilization gives a core of
2.47 mm. The macro rows need 2.42 mm of core width.

Worst paths
-----------

The zero slack is a scan lockup latch behind the falling-edge register
that forms echo_clk; the latch borrows 0.96 ns into its transparent
phase. The echo outputs are
the worst data ends. Each is a stream register, the output pad (4.8 ns
into 10 pF) and the 9 ns output delay, with 15 ns between the launching
echo_div edge and the capturing echo_clk edge::

     slack  clock     startpoint                                endpoint
     0.000  core_clk  u_core.u_clk_rst.echo_clk_out$_DFF_NP0_/Q scan_lockup_8/D
     0.182  echo_clk  u_core.u_stream.echo_valid$_DFF_PP0_/Q    echo_valid
     0.213  echo_clk  u_core.u_stream.echo_data[0]$_DFF_PP0_/Q  echo_data[0]
     0.878  core_clk  u_core.u_tables.u_win.u_mem/A_DOUT[27]    u_core.u_tables.u_win.rdata[27]$_DFF_P_/D

The rest of the worst 20 are the other echo_data bits (0.36 to 0.64 ns).
The first core_clk ends are the WIN read registers at 0.88 ns. The
echo_valid register also drives the SCD pin of echo_data[7] 0.43 mm away
through the scan chain, which brings its load to 0.09 pF.

Logic regions
-------------

These trials ran on the previous netlist (35,608 cells). The placer put
the ring port beside the ring bridge in the south band, about 2 mm from
the ring pads, so we fence the registers of u_ring in
the north-east gap and those of u_capture at the west end of the south
band. The echo stream was first fenced at the east end of the south band
only, which put the registers of the northern echo pads up to 1.6 mm
from them. Stretching
its region up the east edge to the ring's region fixed that.

================================================  =========  =========================
Regions                                           WNS (ns)   Worst end
================================================  =========  =========================
none                                              0.000      scan lockup, echo +0.18
ring, capture, stream in the south band only      -0.704     echo_data[14]
ring, capture, stream along the east edge         -0.067     echo_valid
as above, and u_load in the south band            -2.455     u_load from u_win
================================================  =========  =========================

With u_load fenced south, its registers moved but its multiplies stayed
with the FFT banks they write, and global routing ended with 5,600
tracks of overflow. We left u_load to the placer, which puts the window
step in the north band beside the banks.

Pad links
---------

``add_pdn_ring -connect_to_pads`` made no connection. The core supply pads
reach the core side on TopMetal2 only for vdd (a 65 x 15 um shape inside
the cell) and on TopMetal1 only for vss, and neither touches the cell
edge. The grid script now draws the links: VDD on TopMetal2 into the
outer ring, VSS on TopMetal1 across the VDD ring into the inner ring, and
on the west and east sides, where the ring is TopMetal1, a TopMetal2
bridge over the VDD ring. check_power_grid then finds both nets whole.

Power grid
----------

We estimated the static drop with the design's own analysis on the placed
database, sources at the twelve feed points of ``build/pdn/feed_points.txt``
and a uniform activity of 0.75, which gives 119 mW in cells and macros
(61 mW in the macros). The analysis also counts 96 mW of pad power, so it
leans pessimistic.

=================================  ==========  ==========
Figure at 119 mW                   VDD         VSS
=================================  ==========  ==========
Worst drop                         13.5 mV     15.5 mV
Worst drop, 99.9th percentile      9.7 mV      9.4 mV
Worst drop at a macro pin          6.2 mV      5.1 mV
=================================  ==========  ==========

The worst drop sits at the pass clock gate, which with ideal clocks
drives all 2,532 gated registers in one net. At 1.25 times the load the
highest current densities are 46% of the DC limit on a Metal1 rail, 26%
on a Via1 to Via4 cut, 23% on a TopVia1 cut and 11% or less on Metal5,
TopMetal1 and TopMetal2. No two TopMetal2 lines over 5 um wide run closer
than 5 um for more than 50 um.

Open
----

- The early sign-off run first stopped reading the DEF, because it took
  the flow platform's technology LEF, whose via rules have other names.
  With the kit's own LEFs named in the sign-off configuration it passes
  (lock, sdc, constrained, exceptions).
- No DRC has been run on the pad ring, the pad links or the grid; there
  is no GDS yet.
- The drop figures rest on a uniform activity and ideal clocks, not on the
  workload.
