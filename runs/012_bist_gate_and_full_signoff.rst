BIST clock gate, joined NWells and the first whole recorded sign-off
===================================================================

Two changes from the reports of runs 010 and 011, then a clean rebuild and
the whole sign-off with its figures recorded.

- Commit d18826b (RTL, after the freeze, for the idle-power miss of run
  010): the memory BIST controller sits behind a clock gate of its own,
  open in the test modes and for six cycles after ``test_mode`` falls, so
  that a run left in the middle still drops its memory enables. The start
  edge register and the ``test_mode`` history stay on the free clock. The
  unit bench of ``mbist`` passes, its abort case included.
- Commits df68bb1 and e696a3e (flow, for the 17 NW.b markers of run 011):
  where the cut-back stretches of an R0 row and the MX row above it, which
  share an NWell, ended two sites apart, the wells stood 0.48 um apart (each
  cell's NWell reaches 0.24 um past its sides). Such a stretch end is now
  carried on to meet the other row's; 16 ends were joined in this build.

The chip was built from a clean clone at commit e696a3e (``make gds``, 19
minutes) and judged with the configuration of commit 1ce34bf.

Synthesis and layout
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (084bc72)
     - This run (e696a3e)
   * - Standard cells at synthesis
     - 26,283
     - 26,318
   * - Flip-flops
     - 7,250
     - 7,256
   * - Utilization of the core, routed
     - 52.0%
     - 52.1%
   * - Flow view, setup at the slow corner
     - +0.905 ns
     - +1.005 ns
   * - Flow view, hold at the fast corner
     - +0.085 ns
     - +0.090 ns
   * - Global route
     - not recorded
     - 1 track over the adjusted capacity on 1 gcell edge, which has free tracks
   * - Detailed route
     - 0 markers
     - 0 markers
   * - core_clk main tree at the slow corner
     - 2.787 to 3.138 ns
     - 2.355 to 2.610 ns

Own checks (``make own-checks`` on this build)
----------------------------------------------

.. code-block:: text

   PASS check-scan-shift: 4 chains of 1814, 1814, 1814, 1814 flops, 7768 of 7768 bits right at scan_out, exit status 0, 2.7 s
   PASS check-reset-x: 9 control outputs, 0 of 288000 samples unknown over 16000 core cycles after reset, exit status 0, 3.1 s
   PASS check-utilization: 52.1% of the core under cells and macros (plan 52%, band 49% to 55%)
   PASS check-insertion: core_clk insertion at most 2.610 ns, limit 3.5 ns (main tree 2.355 to 2.610 ns over 7146 pins, early branch 0.586 to 1.434 ns over 14)
   FAIL virus highest: test=virus draws 49.49 mW from the core supply (virus), the next is test=bist with 69.75 mW (bist), 12 of 12 runs read
   PASS idle share: test=idle 4.220 mW (idle) is 13.0% of test=workload 32.337 mW (workload) in standard cells (at most 15%)
   PASS IR of test=virus on VDD: 2.606 mV at 1.25 times the power (at most 24 mV), 2.085 mV at (1857.6, 2358.7) from virus/ir/VDD.voltage.csv
   PASS IR of test=virus on VSS: 2.440 mV at 1.25 times the power (at most 24 mV), 1.952 mV at (1627.2, 1591.4) from virus/ir/VSS.voltage.csv
   PASS IR of test=bist on VDD: 3.140 mV at 1.25 times the power (at most 24 mV), 2.512 mV at (1857.6, 2358.7) from bist/ir/VDD.voltage.csv
   PASS IR of test=bist on VSS: 2.926 mV at 1.25 times the power (at most 24 mV), 2.341 mV at (1627.2, 1591.4) from bist/ir/VSS.voltage.csv

Each of these checks failed again on its bad inputs (``check-routed-fails``,
``power-report-fails``, ``feed-points-fails``). The feed points that the
search found on this layout are those in the sign-off configuration.

Power in mW over each run's window, at the typical corner (``make power``).
Core leaves out the pads, standard cells leave out the SRAM macros as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Total
     - Core
     - Standard cells
     - Clock
     - Macros
     - Pads
   * - ``workload``
     - 40.69
     - 38.57
     - 32.34
     - 10.46
     - 6.24
     - 2.12
   * - ``virus``
     - 51.47
     - 49.49
     - 32.07
     - 10.46
     - 17.42
     - 1.98
   * - ``idle``
     - 4.27
     - 4.23
     - 4.22
     - 1.97
     - 0.01
     - 0.03
   * - ``bist``
     - 69.79
     - 69.75
     - 33.61
     - 10.69
     - 36.15
     - 0.03
   * - ``host_reset``
     - 40.02
     - 38.22
     - 32.33
     - 10.46
     - 5.89
     - 1.80
   * - ``core_reset``
     - 31.66
     - 30.40
     - 26.64
     - 8.91
     - 3.76
     - 1.26
   * - ``balance``
     - 38.32
     - 36.67
     - 31.44
     - 10.17
     - 5.22
     - 1.66
   * - ``images``
     - 51.32
     - 46.36
     - 34.95
     - 10.46
     - 11.42
     - 4.96
   * - ``loads``
     - 39.81
     - 38.11
     - 32.47
     - 10.42
     - 5.64
     - 1.70
   * - ``staged_last``
     - 40.02
     - 38.33
     - 32.61
     - 10.46
     - 5.71
     - 1.70
   * - ``random +seed=1``
     - 39.90
     - 37.99
     - 32.17
     - 10.46
     - 5.82
     - 1.91
   * - ``random +seed=2``
     - 40.04
     - 38.10
     - 32.24
     - 10.46
     - 5.85
     - 1.94

Idle standard-cell power fell from 4.84 to 4.22 mW, 13.0% of the workload's,
and the idle share target is met. The clock power of the idle run fell from
2.31 to 1.97 mW. The other runs' clock power rose by about 0.5 mW on this
build's clock tree; that rise was not broken down further. The BIST run is still the highest (see run 010 for
the reason). The IR hot spots stay near the middle of the core, between
(1627, 1591) and (1858, 2359) um.

Whole sign-off
--------------

``signoff run signoff/onitsha_tcon.toml -D build=... -j 8 --record``, the
command line of ``make signoff``, on the sealed and filled GDS of this build,
from a clean clone of commit 1ce34bf (130 minutes, DRC the longest at 7,787
s). The verdict line was ``SIGNOFF PASS onitsha_tcon: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record``. The lock check
is not applicable in a clone outside the project's checkout; run on its own
in the checkout at the same commit (``--only lock``), it passed 2 of 2 items.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         [reason reworded] the clone has no copy of the locked limits beside it, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  bench        16 of 16 items passed, 190 s
   PASS  placement    3 of 3 items passed, 328 s
   PASS  crossings    8 of 8 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 341 s
   PASS  antenna      1 of 1 items passed, 376 s
   PASS  parasitics   3 of 3 items passed, 500 s
   PASS  electrical   28 of 28 items passed, 502 s
   PASS  slack        54 of 54 items passed, 507 s
   PASS  corners      15 of 15 items passed, 509 s
   PASS  grid         11 of 11 items passed, 732 s
   PASS  clocks       12 of 12 items passed, 838 s
   PASS  constrained  26 of 26 items passed, 840 s
   PASS  sdc          30 of 30 items passed, 841 s
   PASS  exceptions   3 of 3 items passed, 842 s
   PASS  power        4 of 4 items passed, 844 s
   PASS  gatesim      24 of 24 items passed, 1311 s
   PASS  routing      5 of 5 items passed, 1311 s
   PASS  macros       15 of 15 items passed, 1465 s
   PASS  ir           2 of 2 items passed, 2842 s
   PASS  rtl          7 of 7 items passed, 3005 s
   PASS  mutants      2 of 2 items passed, 3300 s
   PASS  lvs          26 of 26 items passed, 5304 s
   PASS  drc          3 of 3 items passed, 7787 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

Figures written by ``--record`` to ``runs/signoff.csv``: setup slack
+0.932 ns and hold slack +0.079 ns over the three modes and corners, 744,134
um2 of cells in a 9.850 mm2 core, 3.911 m of wire, 51.47 mW in the virus run,
26,359 cells as sign-off counts them at synthesis.

What the run reports as left out, from its notes: the SRAMs, I/O cells,
bond pads and I/O fillers are black boxes in DRC and LVS (the kit's cells);
801 Pad.fR markers where each bond pad meets its I/O cell are not counted;
the rtl check compares with scan_en at 0, leaves the scan outputs out, and 6
of its 24,972 compare points rest on 20,000 random cycles rather than a
proof. Seven mutants survive, the same seven as in CI: three in the match
stages' clock-gate enable (two hold it open, one drops its test_mode term),
the reset term of the ring clear, the BIST bank issue during the tables
step, a synchronizer without reset and the scan start condition of the
scheduler. The draws stay above their bars (26 of 30, 17 of 20).
LVS compared 207,253 instances and 38,134 nets with no open, short or edge
fault, where the whole run on the chip of run 009, with the old fill, had found
119 shorts and 2,113 faults at the pad cells' edges.
