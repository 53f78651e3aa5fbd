Release 1.1: make signoff from a clean clone
============================================

``make signoff`` ran once, as one call, in a clean clone of commit 5572050
that sat beside the locked limits, so the lock check ran inside the run. It
removed the flow's results, built the 1.1 chip from the sources to the
sealed and filled GDS, ran the whole sign-off with ``--record`` and then the
project's own checks on the same build. The sign-off started at 18:06 and
its last check (drc) ended 73 minutes after its first.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS onitsha_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed

Figures from ``runs/signoff.csv`` (written by ``--record``) and the report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 015)
     - Release 1.1 (this run)
   * - setup slack, worst over modes and corners
     - +0.909 ns
     - +0.577 ns (``src_data[0]`` at the slow corner)
   * - hold slack, worst
     - +0.072 ns
     - +0.077 ns (into ``u_wave_0``'s read enable, fast corner)
   * - core_clk latency in the sign-off's view, slow corner
     - not recorded
     - 2.578 ns
   * - standard cells at synthesis (sign-off's count)
     - 28,505
     - 28,595
   * - standard-cell area
     - 801,693 um2
     - 800,472 um2
   * - wire
     - 4.033 m
     - 4.051 m
   * - LVS
     - 221,285 instances, 40,962 nets
     - 226,550 instances, 40,460 nets, 45 ports
   * - DRC markers counted
     - 0
     - 0 (863 rules and density)
   * - mutants with the extra benches, all and control
     - 100% and 95%
     - 100% and 95%
   * - mutants by the pin-level bench alone (sign-off's note)
     - 26 of 30 and 18 of 20
     - 24 of 30 and 17 of 20
   * - coverage, lines and branches
     - 99.6% and 99.0%
     - 99.6% and 99.1%
   * - static IR at 1.0 times the virus power
     - 2.163 mV
     - 2.243 mV

Power of every bench run (``make power`` inside the own checks, typical
corner, mW over each run's window of steady activity):

.. list-table::
   :header-rows: 1

   * - Run
     - Core supply
     - Standard cells
     - Macros
   * - ``workload``
     - 40.11
     - 33.87
     - 6.24
   * - ``virus``
     - 51.79
     - 34.37
     - 17.42
   * - ``idle``
     - 0.73
     - 0.72
     - 0.01
   * - ``bist``
     - 47.28
     - 11.27
     - 36.01
   * - ``host_reset``
     - 39.79
     - 33.90
     - 5.89
   * - ``core_reset``
     - 31.67
     - 27.91
     - 3.76
   * - ``balance``
     - 38.02
     - 32.80
     - 5.22
   * - ``images``
     - 48.08
     - 36.66
     - 11.42
   * - ``loads``
     - 39.92
     - 34.28
     - 5.64
   * - ``staged_last``
     - 39.83
     - 34.12
     - 5.71
   * - ``random`` seed 1
     - 39.54
     - 33.72
     - 5.82
   * - ``random`` seed 2
     - 39.74
     - 33.89
     - 5.85

.. code-block:: text

   PASS virus highest: test=virus draws 51.79 mW from the core supply (virus), the next is test=images with 48.08 mW (images), 12 of 12 runs read
   PASS idle share: test=idle 0.719 mW (idle) is 2.1% of test=workload 33.872 mW (workload) in standard cells (at most 15%)
   PASS IR of test=virus on VDD: 2.804 mV at 1.25 times the power (at most 24 mV)
   PASS IR of test=virus on VSS: 2.711 mV at 1.25 times the power (at most 24 mV)
   PASS IR of test=bist on VDD: 2.135 mV at 1.25 times the power (at most 24 mV)
   PASS IR of test=bist on VSS: 1.964 mV at 1.25 times the power (at most 24 mV)

The idle run draws 0.719 mW of standard-cell power, under release 1.1's
target of 1.0 mW, against 4.541 mW in release 1.0. The ``images`` run still
draws more standard-cell power than the virus (36.66 against 34.37 mW); the
virus leads from the core supply through its macros.

Own checks
----------

.. code-block:: text

   PASS check-scan-shift: 4 chains of 1976, 1976, 1976, 1976 flops, 8416 of 8416 bits right at scan_out
   PASS check-reset-x: 9 control outputs, 0 of 288000 samples unknown over 16000 core cycles after reset
   PASS check-utilization: 52.4% of the core under cells and macros (plan 52%, band 49% to 55%)
   PASS check-insertion: core_clk insertion at most 2.767 ns, limit 3.5 ns (main tree 2.459 to 2.767 ns over 7791 pins, early branch 0.926 to 1.706 ns over 14)

Each of these also failed on its bad inputs in the same call, and so did
the power report and the feed-point search. ``make signoff`` took 109
minutes and exited with status 0.

Notes
-----

- The routed DEF is the one of run 018: the flow's thread counts are pinned
  and the RTL and flow are those of that run.
- The rtl check settles 6 of 26,919 compare points by 20,000 random cycles,
  as in release 1.0.
- At a release the pin-level bench alone counts for mutants, and it catches
  24 of 30, under the bar of 26 (``doc/mutants.rst``).

Release bars
------------

``signoff run signoff/onitsha_tcon.toml --release`` then ran on the same
build with an output folder of its own (72 minutes, with the own checks and
the hand-off views running beside it for part of the time):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL onitsha_tcon (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release only the pin-level bench counts, and its survivors are mutants
0, 14, 15, 20, 22 and 30 (``doc/mutants.rst``): each changes only when a
clock gate opens or how long an idle gate drains. The probe bench catches
all six. Every other release bar passed, the record check among them, so
release 1.1 is not declared. The locked bench is fixed for this job, so the
miss stays listed in ``tb/pending``.
