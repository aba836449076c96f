Second whole sign-off run
=========================

We ran ``make gds`` and then ``signoff run signoff/epu_chip.toml -j 8
--record`` whole on a clean checkout of commit d05ab6b (RTL as frozen at
bce1c9a), the first run with a GDS. Every check but drc had ended after
17 minutes. The drc check's front-end and back-end rules ended after about
six minutes, but its density rules had reached only the Activ and poly
layers after 40 minutes, so the run had given no verdict when this record
was first written. It ended after 148 minutes: SIGNOFF FAIL with 26
checks passed, drc and lvs failed and routing open. The density rules
passed; the six failing drc items are the back-end rules at the bond pads. The figures below are the checks' own lines from its log.

=========================================  =======================================
Result                                     Checks
=========================================  =======================================
PASS                                       lock, design, bench, coverage, mutants,
                                           gatesim, size, equiv, rtl, structure,
                                           crossings, placement, macros, grid,
                                           antenna, power, ir, parasitics, corners,
                                           slack, clocks, electrical, sdc,
                                           constrained, exceptions
OPEN                                       routing (top_layer, a ``tool:`` row)
FAIL                                       lvs (gds/cells)
not finished                               drc (density rules), and with it goals
                                           and record
=========================================  =======================================

Lines from the log::

    PASS  slack        42 of 42 items passed, 117 s
    PASS  gatesim      20 of 20 items passed, 874 s
    PASS  mutants      2 of 2 items passed, 1005 s
    FAIL  lvs          1 of 3 items passed, 137 s
        fail gds/cells: 74 cells differ between the GDS and the database:
        IO_BOND_g_pad_echo_data[0].u_pad (bondpad_70x70) is not at
        (3150.00, 601.00) in the GDS ...

The shift-mode miss of the first run is gone: the echo_clk register takes
the rising edge in test mode, and shift setup has +20.35 ns at the slow
corner. Func setup is 0.000 ns at every corner, where a lockup latch
borrows time; the worst register end has +0.49 ns at the slow corner.
Hold is +0.008 ns at the fast corner, into the curve memory's A_DIN[22].

The lvs fault lies in the GDS stage, which places the bond pads apart from
the database. The drc markers of the back-end rules lie on those bond
pads (Pad.fR on Metal1 to Metal3, 225) and where they meet the pad cells
on the north side (TM2.b 30, M2.b 6). The front-end and well rules give
no marker. Both checks stand in ``signoff/pending``.

The own checks ran on the same layout and on its hand-off netlist
(``make own-checks`` and ``make views``):

=======================  ======  ==============================================
Check                    Result  Figure
=======================  ======  ==============================================
scan-shift               PASS    4 chains, 1,089 bits each, 0 mismatches
reset-xcheck             PASS    9 control outputs known from 200 to 5,200 ns
clock-check              PASS    insertion 3.007 ns, skew 0.388 ns (slow)
tm2-spacing              PASS    no pair of wide TopMetal2 lines too close
current-density          PASS    worst 28.4% of the DC limit (VSS Metal1 rail)
floorplan-check          PASS    53% utilization, orientations, halos, sides
signal-layers            PASS    42,664 routed signal nets on Metal1 to Metal5
=======================  ======  ==============================================

ir-scaled reads a run's report.json, which a run writes at its end. A
second run on the same checkout, ``--only
slack,clocks,power,ir,placement,electrical,bench --record``, passed all
seven checks in 4.6 minutes and wrote ``runs/signoff.csv``. Its power is
85.96 mW over the pass window, and ir-scaled on its report gives 5.83 mV
on VDD and 5.54 mV on VSS at 1.25 times the load (0.49% and 0.46% of
1.2 V, against 2%).
