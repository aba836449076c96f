Plateau scene against the interpolation guard's fault
=====================================================

The interpolation guard at ``rtl/echo_select.sv:128`` with ``peak_l >=
peak_c`` in place of ``peak_l > peak_c`` passed every test of commit
697a87b. The two differ only when the chosen bin and both its neighbours
have the same level on the unmapped curve, and no scene chose such a bin.
Under the fault the offset is then enabled, and the divider's 0 / 0 gives
a quotient of 255.

Commit 594deaf adds the plateau scene (``tests/cases/README.rst``): one
full-scale ADC sample at n = 2048 in a silent chirp, whose spectrum is
flat, and a map that leaves only bins 999 to 1001, so bin 1000 is chosen
with L = 7,681 on both sides. The modes run measures it. The RTL is that
of 697a87b.

Runs, all on 2026-12-28 on commit 594deaf's files:

- ``python3 model/test_model.py``: 0 failures. The new check reads
  ``PASS plateau bin 1000 with L = 7681 on both sides, P = 256000``, and
  with the same fault in the model's guard ``detected (... P = 256255)``.
- ``signoff run signoff/epu_chip.toml --only lock,design,bench``: bench
  passed, 11 runs; the modes run gave 11 records.
- The same bench on a copy with the fault: the modes run failed with two
  errors, the other ten runs passed::

    ERROR 8575273.1 ns modes: plateau measurement 0 RES_DIST is 03e8ff00, expected 03e80000
    ERROR 8579273.1 ns modes: plateau measurement 0 RES_PEAK is 0003e8ff, expected 0003e800
    BENCH FAIL 2 errors

- ``signoff run signoff/epu_chip.toml --only faults``, with the fault as
  ``tests/faults/plateau_guard.patch`` in ``signoff/epu_chip.toml``: the
  check passed in 122 s, ``caught by bench:run/test=modes: BENCH FAIL 2
  errors``.

The whole sign-off on this commit, with the faults check in it, is
``signoff_fifteenth.rst``.
