Hand-off SPEF against the sign-off extraction, net by net
=========================================================

The SPEF views come from the flow's own extraction of the final database,
with the kit's pattern rules scaled by 1.12, 1.00 and 0.88 for the slow,
typical and fast corners, as the sign-off command scales its own. Until now
the two were compared only through the slack that each gives. ``make
spef-compare`` (``scripts/spef_compare.py``) now reads both SPEF files of
each corner and compares every net's total capacitance and the sum of its
resistors. It ran on the build folder of sign-off 9 (commit 1b53ffc), whose
layout is byte for byte that of sign-off 8.

Results
-------

The three corners give the same ratios, since both extractions scale one
nominal result by the same factors. Typical corner:

==============================  ===============  ===============  =======
Figure                          Views            Sign-off         Ratio
==============================  ===============  ===============  =======
Nets                            42,765           42,711
Total capacitance               360.87 pF        352.54 pF        1.024
Sum of resistances              6.977 Mohm       7.009 Mohm       0.995
==============================  ===============  ===============  =======

Per-net capacitance ratio, views over sign-off, by the sign-off net
capacitance:

==============  ======  ============  ===========
Net             Nets    Median ratio  Total ratio
==============  ======  ============  ===========
under 5 fF      29,646  1.117         1.094
5 to 20 fF      9,865   1.034         1.035
20 to 100 fF    2,615   1.005         1.003
100 fF and up   585     0.995         0.994
==============  ======  ============  ===========

From the report of the slow corner::

    capacitance: 404.1777 against 394.8438, ratio 1.0236
      net ratio: min 0.929, 1% 0.965, 10% 1.001, median 1.077, 90% 1.258, 99% 1.474, max 2.283
    resistance: 6976938.8963 against 7008692.3226, ratio 0.9955
      net ratio: min 0.605, 1% 0.982, 10% 0.991, median 0.996, 90% 0.997, 99% 1.010, max 1.447
      clknet_branch_pass: 1721.5302 against 2710.4954

Reading
-------

- The nets that carry the load of the timing (20 fF and up, 3,200 nets)
  agree within 1% in total, and 98% of them lie between -5% and +8%
  (0.951 and 1.084 at the 1st and 99th percentile). Small nets read about 10% more capacitance in the views, which
  errs on the slow side for setup. The largest ratios (up to 2.3) are on
  nets of under 1 fF.
- The 54 port nets are only in the views. There each carries its bond
  pad's plate (1.81 pF at the slow corner). The sign-off extraction writes
  no port net, and the electrical check holds the output pads' load to
  their delay tables' range, so the views are the more pessimistic for
  the ports.
- The clock structure's nets, routed under a non-default rule of twice
  the width, differ most: the views give them about 37% less resistance
  and up to 20% more capacitance (clknet_branch_pass 1.72 against
  2.71 kohm). Both are traced below to the width at which each
  extraction takes these wires.

Resistance of the wide clock nets
---------------------------------

``make ndr-resistance`` (``scripts/ndr_resistance.py``) reads each
routed net's wires and vias from the final DEF, computes its wire
resistance from the technology LEF's sheet resistance at each layer's
default width, and fits each SPEF's net resistance as a multiple of that
plus a resistance a via, for the nets of each non-default rule and for
3,000 plain signal nets. It fails on a DEF wire or line that it cannot
read and on a net missing from a SPEF. Typical corner, on sign-off 9's
build (the other corners give the same figures)::

    CTS_NDR_0: 56 routed nets, drawn at Metal1 0.16, Metal2 0.2, Metal3 0.2, Metal4 0.2, Metal5 0.2, TopMetal1 1.64, TopMetal2 2 um
      build/views/epu_chip_typ_1p20V_25C.spef: R = 0.854 x (wire R at the default width) + 20.0 ohm a via, median error 0.0%
      build/signoff/epu_chip/parasitics/typ_1p20V_25C.spef: R = 0.852 x (wire R at the default width) + 20.1 ohm a via, median error 0.2%
    clock_structure: 165 routed nets, drawn at Metal1 0.32, Metal2 0.4, Metal3 0.4, Metal4 0.4, Metal5 0.4, TopMetal1 3.28, TopMetal2 4 um
      wire resistance at the drawn width over that at the default width: 0.509
      build/views/epu_chip_typ_1p20V_25C.spef: R = 0.426 x (wire R at the default width) + 20.1 ohm a via, median error 0.1%
      build/signoff/epu_chip/parasitics/typ_1p20V_25C.spef: R = 0.856 x (wire R at the default width) + 20.1 ohm a via, median error 0.2%
    no rule (signal): 3000 routed nets, drawn at the layers' default widths
      build/views/epu_chip_typ_1p20V_25C.spef: R = 0.854 x (wire R at the default width) + 20.0 ohm a via, median error 0.0%
      build/signoff/epu_chip/parasitics/typ_1p20V_25C.spef: R = 0.854 x (wire R at the default width) + 20.1 ohm a via, median error 0.1%

Both extractions give plain nets 0.854 times the LEF's wire resistance and
20 ohm a via. On the 165 nets of the clock_structure rule, whose wires the
DEF draws at twice the default width (tapers at the pins aside), the views
give half that factor, as the drawn width gives, and the sign-off
extraction gives the plain nets' factor, as the default width gives. The
views' resistance of these nets thus follows the drawn wires, and
sign-off times them with the wire resistance of wires half as wide. The
next section measures what that does to the core_clk arrivals. The nets of
the CTS_NDR_0 rule are drawn at the default width on Metal1 to Metal5 and
agree.

Capacitance of the wide clock nets
----------------------------------

``make ndr-width`` (``scripts/ndr_capacitance.py``,
``scripts/extract_def.tcl``) writes the final DEF once more with the
clock_structure rule taken off its 166 nets, so that the DEF reader gives
their wires the default width. It extracts that layout at the slow,
typical and fast corners as the views are extracted, sums the rule's nets
in each SPEF, and runs the core_clk insertion and skew check
(``scripts/clock_check.tcl``) on the views' SPEF and on the new one. It
ran on a copy of sign-off 9's build folder, whose views it rebuilt byte
for byte. Slow corner::

    166 nets of the rule clock_structure, totals against signoff
      views: 3.2173 pF (1.187), 24389.7 ohm (0.810)
      default_width: 2.6971 pF (0.995), 29931.8 ohm (0.995)
      signoff: 2.7104 pF (1.000), 30094.5 ohm (1.000)
      core_clk on views:
        clock check slow: insertion 2.893 ns from the pad cell's input to u_core.u_fft.u_bank0.rdata[7]$_DFF_P_/CLK, 5.277 ns from the port
        clock check slow: skew 0.406 ns, 0.963 ns early to late with derates
      core_clk on default_width:
        clock check slow: insertion 2.865 ns from the pad cell's input to u_core.u_tables.u_map.rdata[11]$_DFF_P_/CLK, 5.249 ns from the port
        clock check slow: skew 0.390 ns, 0.949 ns early to late with derates

The first run took the slow and typical corners. The fast corner was
added afterwards, and ``make ndr-width`` ran again, at all three corners,
on a copy of sign-off 10's build folder: its views came out byte for byte
equal to sign-off 10's, and its slow and typical lines equal the first
run's. Fast corner::

    166 nets of the rule clock_structure, totals against signoff
      views: 2.5279 pF (1.187), 24389.7 ohm (0.810)
      default_width: 2.1191 pF (0.995), 29931.8 ohm (0.995)
      signoff: 2.1296 pF (1.000), 30094.5 ohm (1.000)
      core_clk on views:
        clock check fast: insertion 1.242 ns from the pad cell's input to u_core.u_stream.half[3]$_DFFE_PN0P_/CLK, 2.041 ns from the port
        clock check fast: skew 0.175 ns, 0.397 ns early to late with derates
      core_clk on default_width:
        clock check fast: insertion 1.285 ns from the pad cell's input to u_core.u_stream.half[3]$_DFFE_PN0P_/CLK, 2.083 ns from the port
        clock check fast: skew 0.217 ns, 0.442 ns early to late with derates

At the default width our extraction gives these nets the capacitance and
resistance of the sign-off extraction within 0.5% at each corner, the
same agreement as for all nets of 20 fF and up. The views' 19% more
capacitance and 19% less resistance on the wide clock nets thus both come
from the drawn width of twice the default, which the views follow and the
sign-off extraction does not.

=================  ===================  ===================  =============  =============
Corner             Insertion, views     Insertion, default   Skew, views    Skew, default
=================  ===================  ===================  =============  =============
slow_1p08V_125C    2.893 ns             2.865 ns             0.406 ns       0.390 ns
typ_1p20V_25C      1.823 ns             1.846 ns             0.243 ns       0.272 ns
fast_1p32V_m40C    1.242 ns             1.285 ns             0.175 ns       0.217 ns
=================  ===================  ===================  =============  =============

Taken at the default width, the wide nets move the core_clk insertion by
28 ps down at the slow corner, 23 ps up at the typical one and 43 ps up
at the fast one, and the skew by 16 ps down, 29 ps up and 42 ps up. The
narrower wire has more resistance and less capacitance, and the two weigh
differently against the drivers at each corner. At the fast corner the
views thus read 42 ps less core_clk skew than the width that the sign-off
extraction takes, and the sign-off slack check times that extraction.
Both extractions stay far inside the 3.5 ns and 0.6 ns limits.
The script fails on a rule with no net, on a SPEF without a net
of the rule and on a SPEF with no net, and it was seen to fail on each.

Slack
-----

The worst slack on the views (``doc/timing.rst``) against the slack check
of sign-off 9, in ns. The views read less slack everywhere but in hold of
the shift mode at the fast corner, where they read 7 ps more. Shift setup
is lower on the views because they drive the whole 10 pF board load
through the output pads.

=====  ===============  ============  ============  ===========  ===========
Mode   Corner           Setup, views  Setup, s-o 9  Hold, views  Hold, s-o 9
=====  ===============  ============  ============  ===========  ===========
func   slow_1p08V_125C  -0.000        0.000         +0.284       +0.334
func   typ_1p20V_25C    -0.000        0.000         +0.144       +0.194
func   fast_1p32V_m40C  -0.000        0.000         +0.070       +0.107
shift  slow_1p08V_125C  +17.736       +20.263       +0.253       +0.310
shift  typ_1p20V_25C    +22.328       +23.024       +0.158       +0.205
shift  fast_1p32V_m40C  +23.192       +23.641       +0.094       +0.087
=====  ===============  ============  ============  ===========  ===========

Not done here: the coupling capacitances were not compared one by one,
and the resistor networks were compared only as sums, not by their delay at
the pins, and the sign-off command's own clock arrivals were not read.
