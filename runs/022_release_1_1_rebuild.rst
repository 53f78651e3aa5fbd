Release 1.1 with the test_mode buffer and the bank 4 diode: make signoff and the release bars
=============================================================================================

``make signoff`` ran once, as one call, in a clean clone of commit 0973e1c
that sat beside the locked limits. It removed the flow's results and built
the chip from the sources to the sealed and filled GDS. The routed DEF is
byte for byte the one of the trial in run 021 (the detailed-routing stage
again with the diode). The sign-off with ``--record`` then ran on that
build, and ``signoff run --release`` was started beside it 23 minutes later
with an output folder of its own.

That was a mistake: 61 minutes into the sign-off, while both runs were in
their layout checks, the kernel killed the sign-off's main process for want
of memory (20 GB resident, 47 GB on the machine). ``make signoff`` went on to
the own checks and exited with status 2. The release run, on the
same build, went on. The two are never to run side by side again.

Sign-off inside make signoff
----------------------------

Passed before it was killed (27 checks): lock, design, size, structure,
crossings, placement, antenna, parasitics, electrical, slack (54 of 54),
corners, bench, grid, equiv, coverage, exceptions, clocks, constrained,
routing, sdc, gatesim, macros, power, ir, rtl and mutants. Not reached: LVS,
DRC and record, and no verdict line; ``runs/signoff.csv`` was not written.

Release run on the same build
-----------------------------

``signoff run signoff/onitsha_tcon.toml --release -j 6`` with its own output
folder. When this record was written it had passed lock, design, size,
structure, crossings, placement, antenna, parasitics, electrical, slack
(54 of 54), corners, bench, grid, equiv, coverage, exceptions, clocks,
constrained, routing, sdc, gatesim, macros, power, ir, rtl and LVS (26 of 26),
and failed mutants as in run 019:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
   PASS  lvs          26 of 26 items passed

DRC and the record check were still running (over 115 minutes into the
run), so this run has no verdict line yet and the release is not declared.

Own checks
----------

The own checks ran on the same build inside ``make signoff``:

.. code-block:: text

   PASS check-scan-shift: 4 chains of 1976, 1976, 1976, 1976 flops, 8416 of 8416 bits right at scan_out
   PASS check-reset-x: 9 control outputs, 0 of 288000 samples unknown over 16000 core cycles after reset
   FAIL check-utilization: 55.5% of the core under cells and macros (plan 52%, band 49% to 55%)
   PASS check-insertion: core_clk insertion at most 2.978 ns, limit 3.5 ns (main tree 2.612 to 2.978 ns over 7791 pins, early branch 0.926 to 1.713 ns over 14)
   PASS virus highest: test=virus draws 52.07 mW from the core supply (virus), the next is test=images with 48.34 mW (images), 12 of 12 runs read
   PASS idle share: test=idle 0.721 mW (idle) is 2.1% of test=workload 34.159 mW (workload) in standard cells (at most 15%)
   PASS IR of test=virus on VDD: 2.865 mV at 1.25 times the power (at most 24 mV)
   PASS IR of test=virus on VSS: 2.702 mV at 1.25 times the power (at most 24 mV)
   PASS IR of test=bist on VDD: 2.122 mV at 1.25 times the power (at most 24 mV)
   PASS IR of test=bist on VSS: 1.927 mV at 1.25 times the power (at most 24 mV)

Each check also failed on its bad inputs. The utilization check failed on
the layout itself, and the fault was the check's: it took the core as the
extent of the rows, which the flow cuts back to the cells ahead of routing.
This layout's lowest cells sit at y = 563 um, so the rows spanned 2,956 of
the core's 3,160 um and the same cells and macros read 55.5%. Commit b957ddf
takes the floorplan's core instead (9.985 mm2) and adds a moved row to the
bad inputs. On this layout (the hand-off copy of the build) it reads 51.9%
and passes, and all its bad inputs still fail; it was not run again inside
a ``make signoff`` call.

Power of every bench run (typical corner, mW over each run's window):

.. list-table::
   :header-rows: 1

   * - Run
     - Core supply
     - Standard cells
     - Clock
     - Macros
   * - ``workload``
     - 40.39
     - 34.16
     - 11.17
     - 6.24
   * - ``virus``
     - 52.07
     - 34.64
     - 11.30
     - 17.42
   * - ``idle``
     - 0.73
     - 0.72
     - 0.40
     - 0.01
   * - ``bist``
     - 47.44
     - 11.42
     - 4.30
     - 36.01
   * - ``host_reset``
     - 40.08
     - 34.19
     - 11.19
     - 5.89
   * - ``core_reset``
     - 31.90
     - 28.14
     - 9.60
     - 3.76
   * - ``balance``
     - 38.30
     - 33.07
     - 10.80
     - 5.22
   * - ``images``
     - 48.34
     - 36.92
     - 11.27
     - 11.42
   * - ``loads``
     - 40.20
     - 34.56
     - 11.25
     - 5.64
   * - ``staged_last``
     - 40.12
     - 34.41
     - 11.16
     - 5.71
   * - ``random`` seed 1
     - 39.82
     - 34.00
     - 11.17
     - 5.82
   * - ``random`` seed 2
     - 40.02
     - 34.17
     - 11.21
     - 5.85

Against run 019 the idle run is 0.721 mW (0.719), the virus 52.07 mW from the
core supply (51.79), and IR at 1.25 times the virus power 2.865 / 2.702 mV
(2.804 / 2.711). ``make signoff`` took 132 minutes with the release run
beside it.

Notes
-----

- The repair's noise estimate flags no net after global or detailed routing
  (run 020's cure); the clock tree step still flags eight nets of the core
  reset's tree, which the later repairs buffer.
- core_clk insertion rose from 2.767 ns (run 019) to 2.978 ns, under the
  3.5 ns limit. Its cause was not analysed in this run.
- The hand-off views were built by ``make handoff`` on a copy of this build
  (``doc/handoff.rst``), and ``make hop-timing`` on this build gives the
  lockup hop at least +23.379 ns of setup and +0.167 ns of hold over the
  three corners.
