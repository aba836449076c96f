Runs
====

One row a run that decided something. Figures are at the slow corner in func
mode unless the row says otherwise.

=========================  ==================  =========  =========  =======  ========  =====  ==========================  =============================
Run                        Stage reached       WNS (ns)   TNS (ns)   Hold     Overflow  DRC    Area                        Record
=========================  ==================  =========  =========  =======  ========  =====  ==========================  =============================
synth W=24                 synthesis           -1.86      -260.0     n/a      n/a       n/a    38,768 cells                fft_width.rst
synth W=20                 synthesis           -2.06      -294.3     n/a      n/a       n/a    35,608 cells                fft_width.rst
=========================  ==================  =========  =========  =======  ========  =====  ==========================  =============================

Synthesis slack is the tool's estimate before repair, with ideal clocks.
