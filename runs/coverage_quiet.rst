Coverage of the curve's clamp to zero
=====================================

Why
---

Sign-off 5 left six branches of 604 uncovered. Five of them need a
measurement that ends while a pass still runs, or a ring read whose answer
is late. One, ``rtl/log_power.sv`` line 85, is the clamp of a curve level
L to 0, which the specification defines and an empty tank reaches: a weak
echo averaged over several chirps leaves some bins of the floor below zero
once the LOGN term is taken off.

Change
------

- ``model/make_cases.py`` writes a new scene, quiet (K band, N = 8,
  M = 1): a bottom echo at 20 m of 8 LSB in noise of 0.2 LSB rms. The
  model clamps 10 of its bins to L = 0 and finds the echo at bin 133.43.
  Its files are in ``tests/cases/quiet``.
- The modes run of the testbench measures it last and compares the
  2,048-bin stream and the record with the model. No run was added, so
  ``design.json`` is unchanged.
- ``tb/README.rst`` gives, for the other five branches, why no stimulus
  within the specification reaches them, with the margins that a probe
  measured in every run of a local build of the bench. The probe was not
  committed.

The scene was seen to fail on a wrong expectation, in a scratch copy of
``tests/cases`` read with ``+cases=``. A clamped bin changed from 0 to 1
gave ``ERROR ... echo: stream bin 364 is 0000, expected 0001`` and
``BENCH FAIL 1 errors``, and RES_LEVEL changed by one gave ``BENCH FAIL``
in the same way.

Runs
----

The sign-off command was run with ``--only`` on the commits of the change
(each with its own ``--out``), and gatesim on the release run's netlists:

==============================  ==========================================  ========
Check                           Result                                      Time
==============================  ==========================================  ========
bench                           PASS, 16 of 16 items, every run BENCH PASS  80 s
coverage                        PASS, lines 1,460 of 1,466 (99.59%),        85 s
                                branches 599 of 604 (99.17%)
mutants                         PASS, 28 of 30 and 18 of 20 caught, the     461 s
                                same 4 survivors
gatesim                         PASS, 22 of 22 items, the synthesized and   1,252 s
                                final netlists of sign-off 5
==============================  ==========================================  ========

::

    PASS  bench        16 of 16 items passed, 80 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 461 s
    PASS  gatesim      22 of 22 items passed, 1252 s

=============  ==============  ==================
Figure         Sign-off 5      After the change
=============  ==============  ==================
Lines          1,460 of 1,466  1,460 of 1,466
Branches       598 of 604      599 of 604
Modes run      4.2 s           5.3 s
=============  ==============  ==================

What is open
------------

The eleven runs took 48 s together in the bench check, on a machine
shared with other runs, above the 40 s beyond which the command notes that
gatesim and mutants slow down. Sign-off 4 gave 32.9 s before the scene was
added. Nothing checks that a regenerated quiet scene still clamps; only
the coverage check would show it.
