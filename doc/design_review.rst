Design review
=============

The plan was reviewed against the requirements before the RTL was written.
Each finding below was shown with a concrete failing case. Serious findings
have a testbench run, an assertion or a layout run that covers them. The
status column names the run of the closing layout that covers each
finding. That run is sign-off 14: the whole ``make signoff`` on a clean
checkout of commit 7d81eb7 (``runs/signoff_fourteenth.rst``), on the
layout of the mended RTL. Every check named below passed in it, and its
verdict is SIGNOFF OPEN on routing's ``tool:`` row alone.
Sign-off 14's bench check ran every bench run named below on the RTL, and
its gatesim check ran them again on the synthesized and final netlists.
Sign-offs 8 to 12 on release 1.2's layout (``runs/signoff_eighth.rst`` to
``runs/signoff_twelfth.rst``) passed them too.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Back-to-back chirps: Load's first read of ACC address 0 meets the next
       chirp's first write one or two cycles later, which the two-port macro
       does not resolve.
     - serious
     - The accumulator takes no word of the new chirp until Load's first read
       has issued.
     - Runs ``tables`` (avg1 back to back) and ``avg64`` (64 chirps, then
       one more under the pass), with the ACC wrapper's assertion that ports
       A and B never address one word in one cycle.
     - passes in sign-off 14 (bench, gatesim)
   * - R2
     - A target at 700.5 bins: the chosen bin alternates and the phase step
       jumps by about pi, read as a quarter-wavelength move.
     - serious
     - Phase referred to the window centre (plus pi k 4095/4096); distance
       seeded with no phase step after reset, an echo-less measurement or a
       jump of more than one bin.
     - Run ``tracker`` (halfbin, sweep, dropout) against the reference model.
     - passes in sign-off 14 (bench, gatesim)
   * - R3
     - The curve was the log of the sum, so a map recorded at N = 1 failed at
       N = 16 (every echo 24 dB higher).
     - serious
     - The log step subtracts round(512 log2 N).
     - Run ``counts``: one scene at N = 1, 16 and 5, each against the model
       and the three curves within 8 units of each other.
     - passes in sign-off 14 (bench, gatesim)
   * - R4
     - A soft reset of one domain alone left the Gray pointers of the sample
       FIFO inconsistent, so every later chirp was misframed.
     - serious
     - Either soft reset clears both FIFO halves through a synchroniser; the
       core takes no word until both are released; a start-of-chirp bit in
       every word reloads the sample counter; overflow raises fault.
     - Runs ``soft_resets`` and ``sweeps``: each soft reset alone under a
       chirp and a pass, at six points around a chirp start, then a chirp
       checked against the model.
     - passes in sign-off 14 (bench, gatesim)
   * - R5
     - A processing reset made the core see the last ring word again on
       release and execute it twice.
     - serious
     - The core half of the ring handshake is reset by rst_n only; a transfer
       that reaches logic held in reset completes without effect and sets
       RESET_DROP.
     - Runs ``resets`` and ``sweeps``: rst_n at 32 points across a ring word,
       soft resets across ten steps of the ring clock, each followed by an
       access that must execute once.
     - passes in sign-off 14 (bench, gatesim)
   * - R6
     - An asynchronous chirp_trig moved sample 0 by one cycle against the ramp,
       so averaged chirps cancelled at long range.
     - serious
     - chirp_trig is synchronous on adc_clk with the ADC data's budget; a
       trigger in the cycle of the last sample chains the next chirp; an
       earlier trigger is dropped and raises fault.
     - Run ``trig``: back-to-back triggers, a trigger during capture, one
       held two cycles and one a cycle early.
     - passes in sign-off 14 (bench, gatesim)
   * - R7
     - Metal5 straps cannot feed the Metal1 rails, since both run east-west.
     - serious
     - In the bands the rails are fed from TopMetal1 straps by via stacks;
       Metal5 straps stay over the macros.
     - The grid and ir checks of sign-off 14, and the current-density script
       on its supply currents (38.8% of the DC limit at 1.25 times the load, an estimate,
       every layer and via read).
     - passes in sign-off 14 (grid, ir, current-density)
   * - R8
     - No output pad's Liberty limits reach the 10 pF board load.
     - serious
     - Keep the 16 mA pad and list every output pad's outside pin under
       ``[[timing.macro_pin]]``, so it is held to its tables' range.
     - The electrical check at every corner on the final layout, with the
       listed pad pins held to their tables' range.
     - passes in sign-off 14 (electrical)
   * - R9
     - The tracker's two-cycle recurrence put the whole 16x16 multiply and its
       adder in one cycle (about 11.1 ns with margins).
     - serious
     - Cycle one ends with the gain products in carry-save form; cycle two
       merges them with the state in one 3:2 stage and one adder.
     - Trial synthesis and placed timing of the tracker loop at the slow
       corner, and the slack check at every corner of the final layout.
     - passes in sign-off 14 (slack)
   * - R10
     - The spine could not sit at x = 850 um, since bank1 with its channel and
       halo ends at 904.5 um.
     - minor
     - The spine runs at about 905 to 1,055 um with acc0 and acc2
       right-aligned with bank1.
     - The floorplan check (orientations, halos, channels) and the placed
       layout, whose spine runs east of bank1 and acc0.
     - passes in sign-off 14 (floorplan-check)
   * - R11
     - Interpolation on the mapped curve turned a centred peak on a false
       echo's flank into a quarter-bin error.
     - minor
     - Select on the mapped curve, interpolate on the unmapped one.
     - Run ``modes`` (flank scene).
     - passes in sign-off 14 (bench, gatesim)
   * - R12
     - SRAM figures were low (DIN and BM hold about 1.05 ns, MEN and WEN
       setup 0.3 to 1.0 ns, accumulator access up to 7.7 ns).
     - minor
     - Figures corrected; about 1,000 hold delay cells budgeted.
     - Hold at the fast corner on the final layout, where the ECO keeps
       0.05 ns more hold in hand at the memories' pins than elsewhere.
     - passes in sign-off 14 (slack, +0.032 ns worst hold)

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - A real echo on a false echo's flank: unmapped levels 56, 50 and 45 with
       a map of 55, 38 and 37 gave an offset of 5.5 bins, and 44 at k+1 a zero
       divisor.
     - serious
     - The offset is zero unless L[k] is at least both neighbours and above
       one of them, and zero at bins 0 and 2047.
     - Run ``modes`` (flank scene); the selection unit's test of exactly this
       case.
     - passes in sign-off 14 (bench, gatesim)
   * - S2
     - A capture reset during averaging left part of a chirp in the sum, and
       the result was reported as valid.
     - serious
     - A capture reset aborts the measurement being accumulated; the next
       start-of-chirp word starts a new one that writes.
     - Run ``soft_resets``: CAP_RST in a measurement of five chirps, after
       which the next measurement starts anew and matches the model.
     - passes in sign-off 14 (bench, gatesim)
   * - S3
     - Power averaged over the whole workload run understates the pass's
       power, so the grid would pass without its margin.
     - serious
     - Power activity is taken from the last accumulated sample to the result
       record of a measurement in the workload run, with the next chirp
       arriving at 20 MS/s.
     - The workload run prints one pass's window (16,520 cycles), which the
       power and ir checks use.
     - passes in sign-off 14 (bench, power, ir)
   * - S4
     - A change of N during a pass gave the running measurement the wrong
       log N, so the curve rose by 12 dB.
     - serious
     - The setup is latched at each measurement's first sample and a second
       copy is handed to the pass when the measurement completes.
     - Runs ``counts`` (SETUP written under the pass) and ``tables`` (every
       setup register written during the first chirp).
     - passes in sign-off 14 (bench, gatesim)
   * - S5
     - A record read over the ring could mix two measurements.
     - serious
     - Reading RES_INFO copies the record into a read buffer that serves the
       other words; the record carries a measurement number.
     - Runs ``tracker`` and ``tables``: a read-out spanning the next record.
     - passes in sign-off 14 (bench, gatesim)
   * - S6
     - An asynchronous reset during a pass could disturb a stored table word.
     - serious
     - Soft resets are synchronous clears, so tables survive them; rst_n
       invalidates the tables and the host reloads them.
     - Run ``soft_resets``: PROC_RST under a pass, then a measurement with no
       table reload that matches the model.
     - passes in sign-off 14 (bench, gatesim)
