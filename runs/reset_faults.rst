Two reset faults mended, and the chip laid out again
====================================================

Two faults in the RTL of release 1.2 lost or corrupted data at the pins
after a reset:

- The ring port counted frame cycles from any rising ring_clk edge at
  which ring_sel was high. A frame that was under way as rst_n rose, or
  that began at one of the first two edges after it, was decoded from its
  middle. Its tail could write any register, and a write could be decoded
  as a read that drove ring_out.
- The result record loaded whenever the sequencer was in TRACK with
  track_done high, whether PROC_RST had arrived in that cycle or not. A
  PROC_RST landing in that cycle aborted the pass, so no RESULT_READY and
  no new number followed, yet the kept record took the aborted pass's
  figures.

The ring port now takes a frame only after it has sampled ring_sel low
since rst_n (the flag ``armed`` in ``rtl/ring_port.sv``), and the record
loads only without PROC_RST (``rtl/sequencer.sv``). The first frame after
rst_n is taken from the fourth rising ring_clk edge in RTL simulation, one
edge later on silicon where the reset synchroniser may take one more
cycle, and the register ring section of ``doc/interface.rst`` says so. The
other registers that the sequencer and the tracker load at a step's end
were checked for the same pattern. Each is written again by the next pass
before any use, and none reaches the pins, so they stayed as they were.

Tests
-----

The resets run now sends frames begun while rst_n is low and released in
their header and in their data, and frames with cycle 0 at each of the
first five ring_clk edges after rst_n rises, and reads every register
after each. The soft_resets run lands PROC_RST in each core cycle from 20
cycles before the record to the first cycle after it, and reads the whole
record after every aborted pass. Both fail on the RTL before the mend,
and the other nine runs pass there. Lines from the bench check on that
RTL::

    fail run/test=resets: BENCH FAIL 45 errors
    ERROR 3293633.1 ns resets: frame released before its cycle 6: register 03 reads 0000c0de, expected 00000000 (mask ffffffff)
    ERROR 3434513.1 ns resets: THRESHOLD write at ring_clk edge 3 after rst_n: register 03 reads 0000c0d3, ...
    ERROR 3530233.1 ns ring: ring_out high outside read data
    fail run/test=soft_resets: BENCH FAIL 4 errors
    ERROR 17701583.1 ns soft_resets: PROC_RST word end 61.9 ns before the irq: record word 0 is 0303000b, expected 0300000b

On the mended RTL all eleven runs pass, the sweep aborts 21 passes
(record cycle -20 to 0) before the try at +1 makes a record, and the
mutant and coverage checks pass with the four known survivors and no new
one. The new tests lengthen the simulated time of the runs from 92.0 ms
to 101.7 ms, most of it in soft_resets (8.8 to 18.1 ms).

A new run rather than an ECO
----------------------------

The mend adds one register and a gate on ring_sel ahead of every use in
the ring port, and one term in the record's load enable. The flow rebuilds
the whole chip from the committed files in about 15 minutes, so we laid
the chip out again from the changed RTL with the same floorplan, pad ring,
grid and scripts, rather than carry a patch and an ECO script beside the
frozen database. Release 1.2 had no functional ECO or metal change, so no
earlier ECO script is left behind.

First layout
------------

The first run, on commit be3556e with the flow of release 1.2, routed with
no global route overflow and no router violation. The ECO on the routed
database took slow setup from -0.683 ns to -0.023 ns and stopped there:

============================  ==========  ==========  ==========
Scene, ECO log                Setup (ns)  Hold (ns)   Cells
============================  ==========  ==========  ==========
slow, before                  -0.683      +0.222
slow, after                   -0.023      +0.232      118 added
typ, after                    -0.000      +0.139      37 added
fast, after                   -0.000      +0.064      146 added
shift, fast, after            +23.191     +0.037
============================  ==========  ==========  ==========

The views' timing report (``make timing-report``) gave -0.025 ns at slow
on one register path in the window load, from
``u_core.u_load.odd_read[1]`` to ``u_core.u_load.part_high[1][29]``. Its
slews reach 0.97 to 1.24 ns on four long nets, one of them 0.308 pF on an
inv_2 that the repair had added. The repair times the wires of the cells
it adds from estimates, and after routing that path came out 0.02 ns
worse. The sign-off command's slack check on this layout passed, with 0
ns setup (a lockup latch that borrows time) and +0.032 ns hold. We did not
trace why its extraction reads that path within the limit.

Fix and second layout
---------------------

The ECO's setup repair now keeps 0.05 ns in hand (``flow/eco.tcl``,
commit 84f98fe). Only the ECO and the stages after it ran again:

======================================  ===============  ===============
Figure                                  First layout     Second layout
======================================  ===============  ===============
ECO, slow setup after                   -0.023 ns        -0.000 ns
ECO, slow cells added, resized          118, 12          118, 14
Views, slow, register to register       -0.025 ns        +0.063 ns
Sign-off slack check                    pass             pass
Sign-off hold, worst                    +0.032 ns        +0.032 ns
======================================  ===============  ===============

The figures of the second layout were then recorded with ``signoff run
signoff/epu_chip.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,record``
(10 minutes, with the strict antenna check running beside it). Against
release 1.2's layout (sign-off 8):

=========================  ================  ================
Figure                     Sign-off 8        Mended RTL
=========================  ================  ================
Cells after synthesis      35,534            35,433
Registers                  4,099             4,100
Cell area                  617,310 um2       625,059 um2
Utilization, routed        53.9%             54.0%
Wire length                2,508,850 um      2,594,200 um
Workload power             79.91 mW          80.25 mW
Worst hold                 +0.087 ns         +0.032 ns
Timed endpoints            28,965            28,974
Endpoints under exception  248               252
=========================  ================  ================

The bench check in that run noted that the runs took 75 s together,
above the 40 s beyond which gatesim and mutants slow down, with the
strict antenna check sharing the machine. Routing's
top_layer item failed on the same 54 port shapes as before and stays a
``tool:`` row.

Floorplan check
---------------

CI on the commit of the record (71ebe38) passed nine of its ten steps and
failed floorplan-check::

    check scan: 4100 scan flops (4100 swapped after the floorplan), 0 plain flops, 4098 flops on the chains
    FAIL scan: chain 1 does not reach scan_out[1] after 1023 flops
    FAIL scan: 2 scan flops lie on no chain, such as u_core.u_clk_rst.u_core_reset.stage1$_DFF_PN0_

Placement repair had buffered the output of ``u_core.u_seq.fft_start``,
the flop before the core reset synchroniser that ends chain 1, through
two fanout buffers, and the synchroniser's scan-in hangs behind one of
them. ``scripts/check_floorplan.py`` followed the last buffer listed on
the net, not the one on the chain. The stitched chain itself is whole.
The check now searches the whole buffer tree of each output for the next
scan pin, and fails where it finds none or two (commit f65daf2). On this
layout it passes with all 4,100 flops on the chains. It fails on two
copies of the placed DEF, one with the synchroniser's scan-in cut (chain 1
stops after 1,023 flops, two flops on no chain) and one with a second
scan-in on the same net (chain 1 forks).

What did not run here
---------------------

The whole sign-off of this layout is ``signoff_thirteenth.rst``. The
change of hold from +0.087 ns to +0.032 ns was not traced to its paths
beyond the views' report.
