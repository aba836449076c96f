Integration notes
=================

These notes are for the team that puts the EPU on the gauge's board and
writes its host firmware. The pins and registers are specified in
``interface.rst``.

Board
-----

- Core supply 1.2 V on the six VDD and six VSS pads, I/O supply on the IOVDD
  and IOVSS pads of every side. All supply pads must be bonded.
- core_clk, 100 MHz, enters at the south-west corner pad. adc_clk (20 MHz)
  comes with the ADC data on the west side, ring_clk (25 MHz) with the ring
  on the north side. The three clocks need no relation to each other.
- Every output is specified into 10 pF.
- echo_clk is forwarded with echo_data and echo_valid. The host captures on
  the rising edge of echo_clk, which falls 15 ns into each 20 ns data window.
- test_mode and scan_en must be tied low in the application. scan_in may be
  left to a pull-down.
- In the application each scan_out pin shows the second stage of a reset
  synchroniser: low while rst_n is low, high from the second rising edge
  of that synchroniser's clock after the release (scan_out[0] adc_clk,
  scan_out[1] core_clk, scan_out[2] echo_div, scan_out[3] ring_clk), and
  still after that. The pins may be left open.

Pad order
---------

Every pad is listed in ``pad_order.rst`` with its number, side, position,
signal or supply, pad cell and bond pad centre, counter-clockwise from the
south-west corner. The table is generated from the placed database by
``scripts/pad_order.tcl`` (``make pad-order``) and is never edited by hand,
so the bonding diagram should be drawn from it.

Pad ring
--------

The ring holds the 76 pad cells, four sg13g2_Corner cells (180 x 180 um)
and 255 I/O fillers. Each side's row runs 2,619 um between its corners
(3,259 um less 140 um of seal ring and bond pad room and 180 um of corner
at each end), and the fillers close every gap in the row. The counts
are those of the placed DEF and the widths those of ``sg13g2_io.lef``:

==================  ==========  =====
Filler              Width (um)  Count
==================  ==========  =====
sg13g2_Filler10000  50          49
sg13g2_Filler4000   20          67
sg13g2_Filler2000   10          32
sg13g2_Filler1000   5           25
sg13g2_Filler400    2           79
sg13g2_Filler200    1           3
==================  ==========  =====

Every pad cell, the supply pads included, has a bondpad_70x70 at its outer
edge, centred on the 80 um pad and 105 um in from the die edge. A bond
pad is on the net of its pad cell, so the supply bond pads belong to VDD,
VSS, IOVDD and IOVSS.

I/O supply
~~~~~~~~~~

The I/O supply enters at five sg13g2_IOPadIOVdd and five sg13g2_IOPadIOVss
pads:

- one of each on the south, north and west sides, and two of each on the
  east side, which carries 18 of the 25 outputs (echo_clk, echo_valid and
  echo_data)
- side by side on the south and east sides
- apart on the north side (IOVDD at the west end, IOVSS in the middle) and
  on the west side (IOVDD at the south end, IOVSS at the north end)

No wire is drawn for IOVDD or IOVSS. Every pad cell, filler and corner
carries iovdd and iovss buses on Metal3 to TopMetal2 across its whole
width, and vdd and vss buses on Metal3 to TopMetal1 in the band nearest
the core. The abutting cells therefore close four rings round the die, which
the flow joins to the nets with ``connect_by_abutment`` (``flow/pads.tcl``).

Core supply
~~~~~~~~~~~

The core supply enters at six sg13g2_IOPadVdd and six sg13g2_IOPadVss
pads, placed as six VDD and VSS pairs side by side (P1 to P6 in
``pad_order.rst``): two pairs on the south side, one on the east, two on
the north and one on the west.

The core has two rings (``flow/pdn.tcl``), VSS inside 6 um from the core
and VDD outside it, each 20 um wide and 6 um apart. They run on TopMetal2
along the south and north sides and on TopMetal1 along the west and east
sides. A supply pad reaches the core side only on TopMetal2 (vdd) and
TopMetal1 (vss), so ``flow/pdn.tcl`` draws the links to the rings:

- A VDD link is TopMetal2, across the 65 um of the pad's TopMetal2 vdd
  shape. On the south and north it lands on the ring directly, and on the
  west and east it drops to the TopMetal1 ring through TopVia2 arrays.
- A VSS link on the south or north is TopMetal1 and passes under the
  TopMetal2 VDD ring to reach the VSS ring through TopVia2 arrays.
- A VSS link on the west or east is a TopMetal1 stub at the pad and a
  TopMetal2 bridge over the TopMetal1 VDD ring onto the VSS ring.
- VSS links keep clear of the VDD straps that run out to the VDD ring, by
  2 um on TopMetal1 and 5 um on TopMetal2.

Each link is drawn as fingers of about 22 um, 6 um apart, because the
kit's rules ask for a slit in metal over 30 um wide (Slt.c). A core strap
of the link's own net that crosses the link is kept as a finger of its
own, with a 6 um gap on each side, and a piece under 5 um wide is left
out, so the widths differ from pad to pad.

The grid generator checks the grid before the links are drawn, so the
power grid stage's log warns that the rings, with the memories' supply
pins, are cut off from the rest of VDD and VSS. Once the links are in,
the stage runs ``check_power_grid`` on each net, which finds every shape
connected, and the sign-off command's grid check passes.

Each link feeds its ring at one point on TopMetal2, the landing of its
middle finger, and the static drop analysis takes these twelve points as
its sources (``[power.sources]`` in ``signoff/epu_chip.toml``). The
widths are the sums of the fingers in the placed DEF's special nets,
measured along the pad edge, on the layer at the pad:

====  ================  =====  ================  =======  ==========  ====================
Pair  Pad               Side   Link              Fingers  Width (um)  Feed point x, y (um)
====  ================  =====  ================  =======  ==========  ====================
P1    u_pad_vdd_south0  south  TopMetal2         3        52.98       989.990, 351.120
P1    u_pad_vss_south0  south  TopMetal1         2        33.00       1140.370, 377.120
P2    u_pad_vdd_south1  south  TopMetal2         3        52.98       2125.990, 351.120
P2    u_pad_vss_south1  south  TopMetal1         2        33.00       2275.970, 377.120
P3    u_pad_vdd_east0   east   TopMetal2         3        46.38       2903.760, 1567.310
P3    u_pad_vss_east0   east   TopMetal2 bridge  4        50.08       2877.760, 1678.320
P4    u_pad_vss_north1  north  TopMetal1         2        36.98       2225.755, 2881.240
P4    u_pad_vdd_north1  north  TopMetal2         3        52.98       2007.990, 2907.240
P5    u_pad_vss_north0  north  TopMetal1         3        46.78       1238.770, 2881.240
P5    u_pad_vdd_north0  north  TopMetal2         3        52.98       1047.990, 2907.240
P6    u_pad_vss_west0   west   TopMetal2 bridge  2        23.40       377.120, 1762.270
P6    u_pad_vdd_west0   west   TopMetal2         4        47.00       351.120, 1627.920
====  ================  =====  ================  =======  ==========  ====================

Start-up
--------

1. Hold rst_n low for at least 200 ns with core_clk, adc_clk and ring_clk
   running, then release it.
2. Load WIN and TWID, and MAP if the map is used: write TABLE_ADDR with the
   table and word 0, then one burst of 1,024 words to TABLE_DATA. A table
   takes about 1.3 ms at 25 MHz. The tables must be loaded again after every
   rst_n, because rst_n can assert while a macro is being accessed.
3. Write SETUP, THRESHOLD, PHASE_SCALE, ALPHA and BETA.
4. Set CTRL.ENABLE with the wanted MAP_EN, STREAM_EN, LARGEST and IRQ_EN.
5. Start the chirps. Each chirp_trig starts 4,096 samples; the trigger for
   the next chirp may come in the cycle of the last sample.

Each result raises irq when IRQ_EN is set. The host reads RES_INFO first,
which also clears RESULT_READY, and then the other record words it needs.

Table contents
--------------

- WIN holds the first half of a symmetric window, w[0] to w[2047], two
  16-bit coefficients a word (w[2k] in the low half).
- TWID holds C[m] and S[m] for m = 0 to 1023 as the specification gives
  them. They are fixed by the FFT and do not depend on the gauge.
- MAP holds the false-echo map in curve units, two bins a word. A map is
  recorded by reading CURVE of an empty tank, with the same window and the
  same chirp count as the measurements that use it, because the weak bins
  of the curve depend on N.

Changing the setup
------------------

Setup writes take effect from the next measurement that starts after them,
so they can be written at any time. Table writes are taken only while no pass
runs. To load a table, write CTRL with ENABLE clear and CAP_RST set (the
other bits unchanged), write it again with CAP_RST clear, wait until
STATUS.PASS_BUSY is clear, load, and set ENABLE again.

Faults
------

fault is the OR of the sticky fault bits in STATUS (TRIG_EARLY, FIFO_OVF,
TABLE_BUSY and RESET_DROP). Writing 1 to a bit clears it. A fault does not
stop the measurements.

Hand-off views
--------------

``make views`` writes the views from the final layout in ``build/final``,
the DEF and GDS that sign-off reads, into ``build/views``. The views of
the mended RTL's layout are those of sign-off 14, on commit 7d81eb7
(``runs/signoff_fourteenth.rst``), byte for byte equal to those of
sign-off 13 on commit 71ebe38. Those of release 1.2 come from
sign-off 8 on commit 89000a7 (``runs/signoff_eighth.rst``), and those of
release 1.1 from sign-off 6 on commit 208df8c
(``runs/signoff_sixth.rst``). Each corner's
timing view is written in a session that loads that corner alone, because
a session with several corners gives the fast view the slow corner's
clock-to-output.
In the views of sign-off 14, the first entry of irq's cell_rise table
reads 6.84 ns in the slow view, 4.11 ns in the typical and 2.73 ns in the
fast, so each view carries its own corner's delays.

=================================  ===========================================  ==========================================
File                               Made by                                      For
=================================  ===========================================  ==========================================
``epu_chip.gds``                   the GDS stage: the layout with the kit's     tape-out; the chip as drawn
                                   cells and bond pads, seal ring and fill
``epu_chip.lef``                   write_abstract_lef -bloat_occupied_layers    package and board planning: outline, pad
                                                                                pins on TopMetal2, obstructions
``epu_chip.v``                     write_verilog                                gate-level simulation and timing
``epu_chip.pg.v``                  write_verilog -include_pwr_gnd               LVS and power-aware simulation, with the
                                                                                VDD, VSS, IOVDD and IOVSS pins
``epu_chip.func.sdc``,             write_sdc after each mode's constraints,     timing the chip in its application
``epu_chip.shift.sdc``             clocks propagated                            (func) and on the tester (shift)
``epu_chip_CORNER.spef``           extract_parasitics with the kit's pattern    timing with the netlist
                                   rules, capacitance times 1.12, 1.00 and
                                   0.88 at slow, typ and fast, as sign-off
``epu_chip_CORNER.lib``            write_timing_model in func mode, from the    timing the chip as one cell in a board
                                   func constraints without set_driving_cell    or module model
=================================  ===========================================  ==========================================

CORNER is slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C. Note that
write_timing_model leaves out the exceptions with -to (scan_out, irq and
fault), so the model is tighter there than sign-off. The written SDC has no
comments, and the reason for each exception stays in ``constraints/``.

Against the sign-off command's extraction of the same layout (``make
spef-compare``, ``runs/spef_compare.rst``), the SPEF views carry 2.4% more
capacitance in all, and 0.3% more on the nets of 20 fF and up (the
middle 98% of those nets lie between -5% and +8%). The clock structure's
wide nets carry about 19% less resistance and 19% more capacitance in the
views, which follow the drawn width of twice the default, where the
sign-off extraction follows the default width (``make ndr-resistance``,
``make ndr-width``). The 54 port nets,
with their bond pads' plates, are in the views alone.
``doc/timing.rst`` is generated from the netlist, SDC and SPEF views.
