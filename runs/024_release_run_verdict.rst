Release 1.1: the release run's verdict on run 023's build, and the mutants' proof limit
========================================================================================

Run 023's release run ended with the session before its DRC and record
checks, so it had no verdict line. This run repeats it, alone, on the same
build: ``signoff run signoff/onitsha_tcon.toml --release -j 8`` with its own
output folder, from the clean clone of commit 4f47a79 whose ``make signoff``
gave SIGNOFF PASS in run 023, with that run's build untouched. Beside it ran
only the mutants-only runs and the proofs below (one core each).

Release run
-----------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  bench        16 of 16 items passed, 266 s
   PASS  crossings    8 of 8 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 459 s
   PASS  placement    3 of 3 items passed, 468 s
   PASS  coverage     3 of 3 items passed, 494 s
   PASS  antenna      1 of 1 items passed, 504 s
   PASS  grid         11 of 11 items passed, 623 s
   PASS  parasitics   3 of 3 items passed, 639 s
   PASS  electrical   28 of 28 items passed, 641 s
   PASS  slack        54 of 54 items passed, 651 s
   PASS  corners      15 of 15 items passed, 653 s
   PASS  power        4 of 4 items passed, 927 s
   PASS  exceptions   3 of 3 items passed, 1463 s
   PASS  constrained  26 of 26 items passed, 1463 s
   PASS  clocks       12 of 12 items passed, 1463 s
   PASS  sdc          30 of 30 items passed, 1465 s
   PASS  gatesim      24 of 24 items passed, 1500 s
   PASS  routing      5 of 5 items passed, 1746 s
   PASS  macros       15 of 15 items passed, 2002 s
   PASS  ir           2 of 2 items passed, 2944 s
   PASS  rtl          7 of 7 items passed, 3458 s
   FAIL  mutants      1 of 2 items passed, 4056 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside); see mutants/mutants.csv
   PASS  lvs          26 of 26 items passed, 5342 s
   PASS  drc          3 of 3 items passed, 8369 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL onitsha_tcon (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

It ran from 10:20 to 12:39 UTC and exited with status 1. Every check but
mutants passes, DRC (3 of 3) and the record among them: the record check
compared the run's figures with ``runs/signoff.csv``, which run 023's
``make signoff`` wrote, and all 21 agree. The mutants verdicts are those of run 023's
release run, mutant by mutant (``mutants.csv`` of both runs compared on
number, draw and verdict). Release 1.1 is not declared.

The mutants' proof limit
------------------------

The sign-off replaces a survivor that its own proof shows to change no
output, and its help says that ``patience`` multiplies every tool's
time-out. Two questions were put to it, from a scratch copy of the
configuration that is not committed:

- With ``patience = 20`` and without the two extra benches, so that the
  pin-level bench alone counts as at a release,
  ``signoff run ... --only mutants -j 8`` (560 s) gave 24 of 30, the same
  survivors. Every proof command in ``mutants/proofs/proofN.log.cmd`` still
  carried a CPU limit of 20 seconds.
- The same run again (about ten minutes), with each mutant's model copied
  out of its proofs folder as it appeared (the sign-off removes them), and
  the proof command of mutants 0, 14, 20, 22 and 30 run again on those
  copies, outside the sign-off, with the CPU limit at 30 minutes, one core
  each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result with 30 minutes
     - CPU time
   * - 0: match gate enable stuck at 1
     - not equivalent, difference in the first frame
     - 46 s
   * - 14: host idle drain count bit 0 stuck at 0
     - undecided (the prover's 60-second frame limit, frame 10)
     - 467 s
   * - 20: core idle gate's rest terms stuck at 1
     - undecided (frame 14)
     - 477 s
   * - 22: the scheduler's match clock enable stuck at 1
     - not equivalent, difference in the first frame
     - 33 s
   * - 30: ``shift_on`` inverted in the row output's rest term
     - undecided (frame 15)
     - 435 s

Mutant 15 was already shown not equivalent in the first frame by the
release runs' own proof log. The model's inputs are numbered, not named
after the chip's pins, and the first-frame differences were not traced to a
port; ``doc/mutants.rst`` keeps its arguments for mutants 0, 15 and 22 as
arguments, now with this against them. No longer limit would have reached
the bar: only 14, 20 and 30 could have been replaced, and none was
decided. The patience setting's reach is written down in
``doc/mutants.rst``; it changes no verdict here.

What stays open
---------------

- The release bar on mutants: 24 of 30 at the pins (bar 26). The locked
  bench cannot change in this job.
- DR-29: a held host reset keeps the core gate open (tested, power cost
  stays).
