Timing report on the hand-off views
===================================

We copied the synthesis to routing stages of a build of commit 80f328d
into a build folder of our own (their input hashes matched, so none was
redone) and wrote the hand-off views of ``build/route/epu_chip.def``. Only
the netlist, SDC and SPEF targets of the views were made, because the
views rule copies a final GDS that this layout does not have. We then ran
``scripts/timing_report.tcl`` once for each mode and corner, each session
loading one corner, and ``scripts/timing_tables.py``, which wrote
``doc/timing.rst``.

Results
-------

Figures in ns, from the views:

=====  ===============  =========  =========  ========  ========
Mode   Corner           Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ===============  =========  =========  ========  ========
func   slow_1p08V_125C  -5.365     -2564.270  0.282     0.000
func   typ_1p20V_25C    -0.162     -0.162     0.135     0.000
func   fast_1p32V_m40C  -0.000     0.000      0.064     0.000
shift  slow_1p08V_125C  17.136     0.000      0.112     0.000
shift  typ_1p20V_25C    21.626     0.000      0.030     0.000
shift  fast_1p32V_m40C  22.823     0.000      -0.015    -0.044
=====  ===============  =========  =========  ========  ========

The func setup misses are register paths at the slow corner, the worst
from the accumulator's read register into the load unit::

    registers  setup  -5.365  u_core.u_acc.u_acc3.rd_data[10]$_DFF_P_/Q
                              u_core.u_load.part_low[1][21]$_DFF_PN0_/D

The -0.000 at the fast corner is a lockup latch that borrows time. The
shift hold miss is the FIFO's Gray pointer into its synchroniser
(``u_core.u_fifo.g_wr_gray_sync[1].u_sync.stage1``).

Comparison with sign-off
------------------------

The middle column is our script on the same netlist and SDC, with the
SPEF that the sign-off command extracted from this layout in place of the
views' SPEF (``TIMING_SPEF``, and ``TIMING_UNANNOTATED_MAX=100`` for the
reason given below).

============================================  ==================  ==================  =============
Figure                                        Views' SPEF         Sign-off's SPEF     Sign-off
============================================  ==================  ==================  =============
Func setup WNS, slow                          -5.365              -0.000              0.000
Func setup, slow, worst register end          -5.365              +0.231              +0.49
Func hold WNS, fast                           +0.064              +0.019              +0.008
Curve memory A_DIN hold, fast                 +0.110 (A_DIN[12])  +0.019 (A_DIN[12])  +0.008 (A_DIN[22])
Shift hold WNS, fast                          -0.015              -0.014              +0.008
core_clk insertion and skew, slow             4.083, 0.782        3.249, 0.450        3.007, 0.388
============================================  ==================  ==================  =============

The last column gives sign-off's figures as recorded, with the insertion
and skew of the clock check on the clock tree database.

Nearly all of the difference lies in the extraction. The views extract
each corner with the kit's ``ihp-sg13g2.{max,nom,min}.magic.rules``.
Sign-off extracts once with ``IHP_rcx_patterns.rules``, sets the via
resistance of each cut layer first, and scales the capacitance by 1.12,
1.00 and 0.88 in the SPEF's C_UNIT. Over the 42,814 nets that both slow
SPEFs contain, the views' total capacitance per net is 2.6 times sign-off's
(median, coupling included, 1,067 pF against 413 pF in all), while the
resistance agrees to 1%. That is the cause of the 5.4 ns setup miss and of
the 4.08 ns insertion, which is over the 3.5 ns budget. The rules that
``flow/views.mk`` gives the views must be settled before the release views
are handed off.

The derates are not a cause. The views' SDCs carry
``set_timing_derate -early 0.9500`` and ``-late 1.0500``, which apply to
cells and nets, and the script keeps them. With those lines taken out of
a copy of the shift SDC, the script set the same factors itself and gave
the same figures (17.136 and 0.112 at slow).

With sign-off's SPEF the worst register end is the one that sign-off
reports (``u_core.u_load.part_low[2][21]``), but at +0.231 ns where
sign-off's own setup report on this layout gives +0.598 ns. The clock
arrivals agree within 30 ps, and the data path is about 5% slower in every
stage. Small nets read up to 12% more capacitance in our session from the
same file, and 87 port and pad drivers have no parasitics there, because
that SPEF names the nets between the pads and the ports differently. We
did not find the cause of the remaining 0.37 ns.

Failures seen
-------------

The script and the generator were run on broken inputs. Every case below
stopped with exit code 1 and wrote no summary.

===================================================  ================================================
Input                                                Message
===================================================  ================================================
func SDC without the ring_out output delays          group ring_out matches no max path
no SPEF for the corner                               cannot read .../epu_chip_typ_1p20V_25C.spef
TIMING_CORNER unset                                  TIMING_CORNER is not set
mode ``test``                                        cannot read .../epu_chip.test.sdc
corner slow_1p32V_125C (SPEF present)                corner slow_1p32V_125C is not one of the
                                                     flow's corners
SPEF cut at 40 MB                                    STA-1670 syntax error at the end of the file
sign-off's SPEF                                      87 loaded nets have no parasitics (at most 0)
===================================================  ================================================

The generator stopped on a missing report folder, a summary without its
clock section, a letter in a slack (``0.O64``), an unknown group name, a
group row dropped at one corner ("the corners of func mode report
different groups"), a path report without its slack line and a summary
copied into another mode's folder.

A session takes 1.2 s in the layout tool, and the six sessions with the
tables 6.2 s. Plain OpenROAD 26Q2 takes 25 s for one session, and its
figures differ by up to 65 ps (echo output setup 4.901 against 4.836 at
slow).

Not done
--------

- The ``timing-report`` rule is not in the Makefile yet. The runs above
  used the same commands from a make file outside the repository.
- The figures are from the routed layout, not from ``build/final``, and
  must be made again from the release layout.
