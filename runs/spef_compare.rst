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
  2.71 kohm). The cause was not traced.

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
and the resistor networks were compared only as sums, not by their delay
at the pins.
