Release run: make signoff and the release bars
===============================================

Release 1.0 is commit 34a7c35. At that commit the probe bench, the scan-start
test and the IR reading of the closed chip are in. ``make signoff`` ran once,
as one call, in a clean clone of 34a7c35 that sat beside the locked limits.
So the lock check ran and passed inside the run, where in run 014 it was not
applicable. The call took 171 minutes in all:

- It removed the flow's results and built the chip from the sources to the
  sealed and filled GDS (23 minutes).
- It ran the whole sign-off with ``--record`` (116 minutes).
- It ran the project's own checks on the same build (31 minutes).

The routed DEF is the same as run 014's, line for line, since neither the
RTL nor the flow has changed. So every layout, timing, power and IR figure
repeats run 014's, and ``runs/signoff.csv`` came out unchanged.

``signoff run --release`` then ran on the same build folder, with its own
output folder. It started at 11:50, while the own checks of ``make signoff``
still ran.

Verdicts
--------

``make signoff`` exited with status 0. Its sign-off verdict:

.. code-block:: text

   SIGNOFF PASS onitsha_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 436 s
   PASS  coverage     3 of 3 items passed, 459 s
   PASS  slack        54 of 54 items passed, 758 s
   PASS  gatesim      24 of 24 items passed, 1524 s
   PASS  power        4 of 4 items passed, 1557 s
   PASS  ir           2 of 2 items passed, 2828 s
   PASS  rtl          7 of 7 items passed, 3033 s
   PASS  mutants      2 of 2 items passed, 3142 s
   PASS  lvs          26 of 26 items passed, 4903 s
   PASS  drc          3 of 3 items passed, 6980 s
   PASS  goals        4 of 4 items passed, 0 s

Own checks on the same build, all passed, each also failing on its bad
inputs:

- scan shift: 8,412 of 8,412 bits right at ``scan_out``, in chains of 1,975,
  1,974, 1,974 and 1,974 flops;
- reset from all-X: 0 of 288,000 samples unknown;
- utilization: 51.9%;
- core_clk insertion delay: at most 3.044 ns;
- power: the virus is the highest run at 51.16 mW, then ``images`` at 47.53
  mW; the idle share is 13.6%;
- IR at 1.25 times the power: 2.704 / 2.634 mV for the virus and 2.046 /
  1.871 mV for BIST.

The release run's verdict (113 minutes):

.. code-block:: text

   SIGNOFF PASS onitsha_tcon: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 395 s
   PASS  mutants      2 of 2 items passed, 3206 s
   PASS  lvs          26 of 26 items passed, 4066 s
   PASS  drc          3 of 3 items passed, 6787 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s

At a release the extra bench does not count, so coverage is the pin-level
bench's, 99.6% of lines and 99.0% of branches. The mutants are 26 of 30
(86.7%, bar 85%) and 18 of 20 (90%, bar 70%). The record check compared the
run's figures with ``runs/signoff.csv`` and found them within its tolerances.
The release run adds one note to those of ``make signoff``: "the kit's extra
rules were not run: this is a release of over 10,000 cells".

Afterwards ``make handoff``, ``make hop-timing`` and ``make ir-record`` ran on
the same build. The hop timing repeats run 014's: setup +23.53 ns, and hold
+0.157 ns at the fast corner. The IR hot spots are the same six. ``make
handoff`` redoes the seal ring and the fill every time. Its GDS equals run
014's in every record but the library and cell dates.

Mutants
-------

The draw is the same as run 014's. With the probe bench, 30 of 30 mutants
over all modules and 19 of 20 in the control logic were caught. By the
pin-level bench alone, which is what counts at a release, the sign-off's
notes give 86.7% (26 of 30) and 90.0% (18 of 20). The scan-start mutant (109)
now fails the pin-level ``loads`` run, and only the synchronizer without reset
(100) survives both benches. The documentation's page on surviving mutants
gives each survivor of the pin-level bench and its reason.

What failed or went unchecked
-----------------------------

- The bench's 12 runs took 59 s together in the sign-off's build, over the
  40 s that its help asks for. The figure depends on the load of the machine:
  45 s in run 014, 47 s in CI at this commit.
- The rtl check settles 6 of its 26,895 compare points (``win_index``) by
  20,000 random cycles rather than a proof.
- The ``images`` run draws more standard-cell power than the virus (36.11
  against 33.74 mW), and its IR drop is not analysed.
