Scan test and reset checks
==========================

Every register of the EPU is a scan flop (``sg13g2_sdfrbpq``), swapped in
right after the floorplan with SCE on scan_en. After the first global
placement, ``flow/scan_stitch.tcl`` stitches them by location into four
chains from ``scan_in[k]`` to ``scan_out[k]`` and writes the chains file
``build/place/scan_chains.txt``. In test mode the clock wrapper puts the
adc, ring and echo registers on core_clk, the reset synchronisers pass
rst_n straight through and both clock gates open on scan_en, so the tester
shifts every chain with core_clk alone at 50 ns.

Chains
------

We cut the die into four strips, west to east, each holding the same number
of flops, and give each strip one chain. Within a strip the chain is built
nearest neighbour first, starting at its scan_in pad, and then shortened by
2-opt. It keeps to one clock branch until that branch's flops in the strip
are used up, so it changes branch only a few times, and each change gets a
lockup latch. A few flops are placed by rule rather than by distance:

- The echo_clk register (``u_clk_rst.echo_clk_out``) takes the falling
  core_clk edge in the function and, through a clock mux of its own, the
  rising edge in test mode, so in shift mode it is an ordinary rising-edge
  flop on a branch of its own. No chain ends on it or on any other flop
  that drives a pad.
- The first stage of every synchroniser (``stage1`` of sync2 and
  reset_sync) is stitched straight into its second stage. No first stage
  can then feed a lockup latch or a scan_out pad, which the crossing check
  would take as a second load on the synchroniser.
- Each chain ends on a flop that is known once rst_n has been applied and
  that holds still in the function, because scan_out shows that flop
  outside test mode too and drives the 10 pF board load. The second stages
  of the four reset synchronisers qualify: they hold 1 from the release to
  the next reset. The stitch finds them as synchronisers of a constant 1
  and gives them to the chains west to east, the westmost (adc) to chain
  0, then core, echo and ring. A chain left without one would take the
  known rising-edge flop nearest its scan_out pad, where known means that
  an unknown carried forward from the SRAM outputs and the flops without
  a reset, through logic and through the D, RESET_B and CLK pins of flops,
  never reaches it. Flops that drive a clock (echo_div) or a pad are left
  out. Up to release 1.1 every chain took the nearest known flop, and
  chain 1 ended on div_phase, which toggles at the echo_clk rate, so its
  pad took 6.2 mW in the workload.

The scan_out pads are driven by constant zeros in the RTL. Stitching moves
each pad's c2p onto its chain's last Q. The tie cell stays, because it
drives other constants too.

On one placement, bands of a serpentine gave 125 mm of scan wire and
nearest neighbour with 2-opt gave 83 mm, so we use the latter. Summed as
Manhattan distances from scan_in pad to scan_out pad over the placed
cells, the chains of sign-off 7 come to 95.0 mm, and those of sign-off 6,
whose ends were the known flops nearest the pads, to 103.3 mm.

Clock branches
~~~~~~~~~~~~~~

A flop's branch is the first cell ahead of its clock pin that is not a
buffer or an inverter. In the last run the branches were:

=================================  ======  ================================
Branch (root cell)                 Flops   Clock in the function
=================================  ======  ================================
``u_pass_gate`` (clock gate)       2,532   clk_pass
``u_pad_core_clk``                 1,010   core_clk, ungated
``u_acc_gate`` (clock gate)        250     clk_acc
``u_adc_mux`` (clock mux)          192     adc_clk
``u_ring_mux`` (clock mux)         95      ring_clk
``u_echo_mux`` (clock mux)         19      echo_div
``u_forward_mux`` (clock mux)      1       falling core_clk edge
=================================  ======  ================================

Lockup latches
~~~~~~~~~~~~~~

Each change of branch along a chain gets an ``sg13g2_dllrq_1``. Its GATE_N
is on the launching flop's clock ahead of any inversion, so the latch is
open while that clock is low and holds the launched bit through the high
phase. The capturing branch then has half a period of hold, whatever the
skew between the two branches once the clock tree is built. RESET_B has a
tie-high cell of its own. Latches and ties are named ``scan_lockup_N`` and
``scan_lockup_N_tie``.

A latch sits beside the flop that launches into it, so the scan wire
between them adds no delay to the launching flop's functional loads.

Chains file
~~~~~~~~~~~

``scan_chains.txt`` has one line for each element, in shift order from
scan_in to scan_out:

========  ==========================================================
Column    Contents
========  ==========================================================
chain     0 to 3, the index of scan_in and scan_out
order     position in the chain, from 0 at scan_in
instance  the cell's name in the layout database
kind      ``rise`` or ``fall`` for a flop, ``lockup`` for a latch
========  ==========================================================

The shift length of a chain is its number of ``rise`` flops.

Shift check
-----------

``scripts/scan_shift_sim.py`` simulates the stitched netlist with the kit's
cell, pad and SRAM models in four states, with test_mode and scan_en at 1
and rst_n high. core_clk runs at 50 ns, scan_in changes 10 ns after each
rising edge and scan_out is strobed at 45 ns. Each chain gets a walking
one, a walking zero and then 0011 repeated, 64 bits longer than the longest
chain. Each chain starts the repeat at its own phase, so swapped or shorted
chains show up. A chain passes when every bit appears at its scan_out
exactly its shift length later, with no X or Z. Before the simulation the
script checks the chains file itself: the order, a falling-edge flop only
at a chain's head, no lockup latch at a chain's end and no first stage
ahead of a latch or a scan_out pad. ``make scan-shift`` runs it on
``build/place/checks/epu_chip.v``, and ``tools/scan.mk`` holds the
simulator's command line.

Last run, on the placed netlist:

=====  =====  =======  ============  ==========  ============  ==========
Chain  Flops  Lockups  Shift length  Scan wire   Bits checked  Mismatches
=====  =====  =======  ============  ==========  ============  ==========
0      1,025  3        1,025         20.6 mm     1,089         0
1      1,024  2        1,024         22.7 mm     1,089         0
2      1,025  3        1,025         19.4 mm     1,089         0
3      1,025  4        1,024         23.9 mm     1,089         0
=====  =====  =======  ============  ==========  ============  ==========

The scan wire is the sum of the Manhattan distances between neighbours in
each chain after detailed placement, without the hops to and from the pads.
The same check also passed on a copy of that database with a clock tree
built in scratch (691 buffers, 1.2 ns of skew, so leaves at unequal
depths). It does not rely on the clock nets being unbuffered.

We saw it fail on bad inputs:

- A chains file with one flop of chain 2 left out gave 537 mismatches on
  chain 2, the walking one arriving one cycle late.
- A netlist with one SCD pin of chain 1 tied low gave 540 mismatches on
  chain 1.
- A chains file ending chain 0 on a synchroniser's first stage was refused
  before the simulation.

Reset check
-----------

``scripts/reset_xcheck.py`` starts the design from X in four states, holds
rst_n low for 200 ns with all three pad clocks running, releases it and runs
5 us. irq, fault, ring_out, echo_clk, echo_valid and scan_out must be known
at every change and at every falling core_clk edge after the release, and
echo_valid must stay 0. echo_data may be X until the first stream. The RTL
runs with the kit's SRAM models and ``tb/cells/sg13g2_sim_cells.sv`` for the
two kit cells and the pads that the RTL instantiates. A netlist runs with
the kit's cell, pad and SRAM models. ``make reset-xcheck-rtl`` and
``make reset-xcheck-netlist`` run it, the second on
``build/synth/epu_chip.v``.

Note that rst_n starts at X and falls at time zero. A reset that is low from
the start of the simulation has no falling edge, and the asynchronous resets
of the RTL would wait for their clocks. The echo domain's clock stands still
during reset, so echo_valid would then stay X until after the release.

==========================  ======
Design                      Result
==========================  ======
RTL                         pass
Synthesized netlist         pass
Placed, stitched netlist    pass
The same with a clock tree  pass
==========================  ======

We saw it fail on an RTL copy whose trig_sticky register (in regs) had lost
its reset, and on a synthesized netlist with that flop's RESET_B tied high.
Both times fault turned X 25 ns after the release and stayed X. It also
failed on a stitched netlist whose chain 0 ended on a Load register fed
from an SRAM, where scan_out[0] turned X 25 ns after the release. That led
to the rule for chain ends above.

Last run
--------

The chain figures above come from one run on commit abeb3a5, whose RTL was
last changed in 43d3052 (4,099 flops). After the echo_clk register moved to
the rising edge in test mode (commit bce1c9a), both checks passed again on
the placed and the routed netlists of commit 6c0d413; the chain lengths of
that run differ from the table by a flop or two. On the layout of the mended RTL
(4,100 flops, ``runs/signoff_fourteenth.rst``) the scan check passed on
the hand-off netlist with four chains of 1,025 flops, with 3, 3, 3 and 4
lockup latches, each ending on the second stage of a reset synchroniser,
and 1,089 bits checked on each with no mismatch. The netlist was synthesized with
``tools/synth.tcl`` in a scratch folder and taken through
``flow/floorplan.tcl``, ``flow/pdn.tcl`` and ``flow/place.tcl``, which
stitches the chains. The layout checks of ``scripts/ci_flow_checks.tcl``
passed on that placement in both modes.

Not covered yet:

- The routed netlist. Both checks take it once it exists.
- Capture and pattern generation. The shift check proves only that every
  chain shifts.
- Timing of the shift paths and the lockup latches, which is for static
  timing in shift mode. At placement with ideal clocks the tightest scan
  path was scan_in[3] to the falling-edge register, with 2.8 ns of slack
  in the 5 ns left by the 20 ns input delay.
