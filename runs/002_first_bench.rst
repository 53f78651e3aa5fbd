First chip bench on the full RTL
================================

The twelve bench runs were run by sign-off's bench check (Verilator, every
register starting at zero) at commit 5837b67.

.. code-block:: text

   PASS  bench        15 of 16 items passed
   fail run/test=balance: BENCH FAIL cycle 55903: frame 1: 80 of 30500 levels
        differ from the model (band 0, charge_limit 10)

The chip started the refresh transition (0, 0) of band 0 although its
smallest partial sum (-16) lies beyond the limit of 10. Only this transition
was wrong, and only from a zero start: from random starts and in the team's
simulator the run passed.

The charge table's step counter sits behind the tables' clock gate. The gate
was closed during reset, and a simulator that applies an asynchronous clear
only on the clear's own edge never cleared the counter, because the internal
reset net started at 0 and had no falling edge. The counter then began the
scan at step 0 instead of three steps early, so the first word's read latency
was not covered and transition (0, 0) was summed from an empty word.

Fix (commit 6557e2d): every clock gate of the core is open while the core is
in reset, so each register behind a gate sees a clock edge with its reset
active. After the fix:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 34 s
   PASS  coverage     3 of 3 items passed (lines 99.4%, branches 98.6%)
   FAIL  mutants      22 of 30 caught (at least 26); control 14 of 20
   figures: bench_frame_cycles=15250 bench_bist_cycles=46087

The surviving mutants are listed in signoff/pending and are being answered by
sharper tests.
