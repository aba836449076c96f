Equivalence of the final netlist
================================

Why
---

The sign-off command's rtl check compares the final netlist with the RTL.
On the release layout it proves all but 484 of its 15,360 compare points,
all in the FFT butterfly, and passes those on 20,000 random cycles, as its
note says (``signoff_fifth.rst``). Our own equivalence step had proved the
synthesized and placed netlists equal to the RTL, but never the final one,
which carries the clock tree, the repair buffers, the ECO's changes and the
antenna cells. We added a final stage to ``make equivalence`` and ran it on
the release layout.

Runs
----

All runs used the hand-off netlist ``build/views/epu_chip.v`` of the
release run (byte for byte that of sign-off 5), with scan_en held at 0 and
scan_out left out of both designs, as for the placed netlist, and four
threads.

=============================  ==========================================  ========  =====================
Run                            Netlist                                     Time      Result
=============================  ==========================================  ========  =====================
first, commit 426f4b0          final, as written                           under     rejected, exit 3
                                                                           a minute
final stage, commit 233670a    final, bond pads, pad fillers and corners   31 s      equivalent, exit 0
                               dropped
bad input                      the same, one xnor2 cell made an xor2       about     undecided, exit 2,
                                                                           8 min     the target fails
=============================  ==========================================  ========  =====================

The first run stopped at the netlist's bond pads, whose module it did not
know (instance ``IO_BOND_g_pad_adc_data[0].u_pad``, a ``bondpad_70x70``).
The verdict lines of every run stand in ``tools/logs/equivalence_final.txt``.
The bond pads, pad fillers and corners (335 instances) have no logic and
no Liberty view. The final stage now drops them from its copy of the
netlist with ``scripts/remove_cells.awk``. The core's fill cells (185,549)
have no pins and are dropped by the equivalence tool itself.

The second run proved the two designs equal, with registers free rather
than paired one to one, scan_en held at 0, glitches on clocks and resets
not looked for, and the 12 SRAMs compared at their pins. Nine cells of the
final netlist that only load a net were let off.

================================  ==========  ==========
Compare points                    Reference   Final
================================  ==========  ==========
collected                         3,067       23,610
common                            3,067       23,610
open                              0           0
broken                            0           0
================================  ==========  ==========

For the bad input, the first ``sg13g2_xnor2_1`` of the netlist (instance
``_32214_``, on ``u_core.u_load.read_index[4]``) was made an
``sg13g2_xor2_1`` in a scratch copy of the build, which inverts that
gate. The step then ended with exit 2 and ``make`` failed: the tool found
that the designs differ from some power-up state, found no difference after
a reset, and left the proof undecided.

Only exit 0 passes. The good netlist was put back and the step passed again.

What it shows
-------------

The final netlist, butterfly included, is proved equal to the RTL as the
synthesis tool reads it, in functional mode (scan_en at 0). The proof does
not look at glitches on clocks and resets, nor at the scan path, which the
own scan check shifts. It compares against the synthesis tool's reading of
the RTL and not against the sign-off command's, so the rtl check's note
stands as it is. The step is not part of ``make signoff`` or CI, and is run
as ``make equivalence EQUIV_STAGE=final`` after ``make views``.

Layout of sign-off 7
--------------------

The chain ends moved in commit 6a2a01b, so the final netlist changed. The
final stage ran again on the hand-off netlist of a build of that commit
whose final DEF is byte for byte sign-off 7's, with four threads. It took
30 s and proved the netlist equal to the RTL, on the same terms as above,
with seven loading cells let off.

================================  ==========  ==========
Compare points                    Reference   Final
================================  ==========  ==========
collected                         3,067       23,605
common                            3,067       23,605
open                              0           0
broken                            0           0
================================  ==========  ==========

Layout of sign-off 8
--------------------

Sign-off 8, the release run of release 1.2, rebuilt the layout of commit
89000a7, whose build inputs are those of commit 6a2a01b. Its hand-off
netlist was copied, with the rest of its build folder but the sign-off
results, into a second checkout of the same commit, where ``make
equivalence EQUIV_STAGE=final`` ran with four threads while the sign-off
command went on. It took 12 s and proved the netlist equal to the RTL, on
the same terms as above, with seven loading cells let off.

================================  ==========  ==========
Compare points                    Reference   Final
================================  ==========  ==========
collected                         3,067       23,605
common                            3,067       23,605
open                              0           0
broken                            0           0
================================  ==========  ==========

Layout of the mended RTL
------------------------

The chip was laid out again after the two reset faults were mended
(``reset_faults.rst``). ``make equivalence EQUIV_STAGE=final`` ran with
four threads on the hand-off netlist of that layout, built from the inputs
of commit 84f98fe, which are those of sign-off 13. It took 38 s and proved
the netlist equal to the RTL on the same terms as above, with 3,067
compare points compared and twelve loading cells let off. Its verdict line
stands in ``tools/logs/equivalence_final.txt``.
