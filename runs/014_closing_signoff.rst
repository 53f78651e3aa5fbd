Closing run: make signoff from a clean clone on the 40-window chip
==================================================================

``make signoff`` ran as one call from a clean clone of commit 1a5db4f. It
removed the flow's results, built the chip from the sources to the sealed and
filled GDS (21 minutes), ran the whole sign-off with ``--record`` (144
minutes) and then the project's own checks on the same build (46
minutes). The routed DEF of this build is the same as that of build m10 in
run 013, line for line apart from its header, so the flow repeats exactly
with its pinned thread counts. The hand-off views (``make handoff``), the
hop timing (``make hop-timing``) and the IR record (``make ir-record``) were
made on this build afterwards.

The sign-off's verdict line:

.. code-block:: text

   SIGNOFF PASS onitsha_tcon: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  crossings    8 of 8 items passed, 333 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  slack        54 of 54 items passed, 499 s
   PASS  gatesim      24 of 24 items passed, 1706 s
   PASS  power        4 of 4 items passed, 3034 s
   PASS  ir           2 of 2 items passed, 3411 s
   PASS  rtl          7 of 7 items passed, 3434 s
   PASS  mutants      2 of 2 items passed, 3686 s
   PASS  lvs          26 of 26 items passed, 5548 s
   PASS  drc          3 of 3 items passed, 8630 s
   PASS  goals        4 of 4 items passed, 0 s

The lock check is not applicable in a clone without the locked limits beside
it (reason in our words); run in the checkout, it passed. The record check
wrote 19 figures to ``runs/signoff.csv`` and compared none, as ``--record``
does.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 012, 32 windows
     - Run 014, 40 windows
   * - Cells at synthesis
     - 26,359
     - 28,505
   * - Die
     - 3,860 um square
     - 3,880 um square
   * - Standard-cell area, routed
     - 744,134 um2
     - 801,693 um2
   * - Utilization of the core
     - 52.1%
     - 51.9%
   * - Wire length
     - 3.911 m
     - 4.033 m
   * - Setup slack, worst of 3 modes and 3 corners
     - +0.932 ns
     - +0.909 ns
   * - Hold slack, worst
     - +0.079 ns
     - +0.072 ns
   * - Power of the virus run
     - 51.47 mW
     - 53.13 mW
   * - Static IR of the virus, VDD / VSS at its power
     - 2.085 / 1.952 mV
     - 2.163 / 2.107 mV
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - LVS
     - 207,253 instances, 38,134 nets
     - 221,285 instances, 40,962 nets, 45 ports
   * - DRC
     - 0 markers counted
     - 0 markers counted, 863 rules and density

Worst paths by class
--------------------

Setup is worst at the board outputs, where 5 pF and the output delay take
most of the period, and hold is worst from a table's input registers into the
macro. In shift the worst setup path is a scan output.

.. code-block:: text

   func slow setup   +0.909  u_core.u_row_output.src_data_q[2] -> src_data[2]
   func slow setup   +2.016  u_core.u_core_reset.synced_n -> u_core.u_row_output.src_clk_q
   func fast hold    +0.072  u_core.u_pipeline.u_datapath.u_wave_1.data_q[22] -> u_wave_1.u_macro
   bist fast hold    +0.072  u_core.u_pipeline.u_datapath.u_wave_1.data_q[22] -> u_wave_1.u_macro
   shift slow setup +15.038  u_core.u_ring.read_data[11] -> scan_out[0]
   HOP slow_1p08V_125C setup out    23.532 ns  scan_lockup_0/Q -> u_core.u_pipeline.u_datapath.u_wave_0.data_q[20]/SCD
   HOP fast_1p32V_m40C hold  into    0.157 ns  u_core.u_ring.g_free_sync[8].u_sync.q/Q -> scan_lockup_0/D

Own checks
----------

.. code-block:: text

   PASS check-scan-shift: 4 chains of 1975, 1974, 1974, 1974 flops, 8412 of 8412 bits right at scan_out, exit status 0, 3.0 s
   PASS check-reset-x: 9 control outputs, 0 of 288000 samples unknown over 16000 core cycles after reset, exit status 0, 3.4 s
   PASS check-utilization: 51.9% of the core under cells and macros (plan 52%, band 49% to 55%)
   PASS check-insertion: core_clk insertion at most 3.044 ns, limit 3.5 ns (main tree 2.716 to 3.044 ns over 7787 pins, early branch 0.588 to 1.439 ns over 14)
   PASS check-scan-shift-fails: the check failed on every bad input
   PASS check-reset-x-fails: the check failed on every bad input
   PASS check-utilization-fails: the check failed on every bad input
   PASS check-insertion-fails: the check failed on every bad input
   PASS virus highest: test=virus draws 51.16 mW from the core supply (virus), the next is test=images with 47.53 mW (images), 12 of 12 runs read
   PASS idle share: test=idle 4.541 mW (idle) is 13.6% of test=workload 33.507 mW (workload) in standard cells (at most 15%)
   PASS IR of test=virus on VDD: 2.704 mV at 1.25 times the power (at most 24 mV), 2.163 mV at (2066.9, 2162.2) from virus/ir/VDD.voltage.csv
   PASS IR of test=virus on VSS: 2.634 mV at 1.25 times the power (at most 24 mV), 2.107 mV at (2047.4, 2226.4) from virus/ir/VSS.voltage.csv
   PASS IR of test=bist on VDD: 2.046 mV at 1.25 times the power (at most 24 mV), 1.637 mV at (2677.0, 2298.2) from bist/ir/VDD.voltage.csv
   PASS IR of test=bist on VSS: 1.871 mV at 1.25 times the power (at most 24 mV), 1.497 mV at (2044.3, 2226.1) from bist/ir/VSS.voltage.csv

Power of every bench run
------------------------

Power in mW over each run's window, at the typical corner (``make power``,
generated by ``power/bench_power.py``). Core leaves out the pads, standard
cells leave out the SRAM macros as well. Time is the run's window in us.

.. list-table::
   :header-rows: 1

   * - Run
     - Total
     - Core
     - Standard cells
     - Clock
     - Macros
     - Pads
     - Time
     - Output
   * - test=workload
     - 41.86
     - 39.74
     - 33.51
     - 10.42
     - 6.24
     - 2.12
     - 896.4
     - ``workload``
   * - test=virus
     - 53.13
     - 51.16
     - 33.74
     - 10.42
     - 17.42
     - 1.97
     - 358.1
     - ``virus``
   * - test=idle
     - 4.59
     - 4.55
     - 4.54
     - 2.29
     - 0.01
     - 0.04
     - 597.0
     - ``idle``
   * - test=bist
     - 47.27
     - 47.24
     - 11.23
     - 4.02
     - 36.01
     - 0.04
     - 542.2
     - ``bist``
   * - test=host_reset
     - 41.19
     - 39.39
     - 33.50
     - 10.42
     - 5.89
     - 1.80
     - 1075.8
     - ``host_reset``
   * - test=core_reset
     - 32.62
     - 31.36
     - 27.59
     - 9.00
     - 3.76
     - 1.26
     - 1016.1
     - ``core_reset``
   * - test=balance
     - 39.47
     - 37.81
     - 32.58
     - 10.15
     - 5.22
     - 1.66
     - 12633.9
     - ``balance``
   * - test=images
     - 52.49
     - 47.53
     - 36.11
     - 10.42
     - 11.41
     - 4.96
     - 3946.5
     - ``images``
   * - test=loads
     - 40.97
     - 39.27
     - 33.63
     - 10.38
     - 5.64
     - 1.70
     - 11909.9
     - ``loads``
   * - test=staged_last
     - 41.19
     - 39.49
     - 33.78
     - 10.42
     - 5.71
     - 1.70
     - 11840.8
     - ``staged_last``
   * - test=random,seed=1
     - 41.07
     - 39.16
     - 33.34
     - 10.42
     - 5.82
     - 1.91
     - 1434.6
     - ``random_seed_1``
   * - test=random,seed=2
     - 41.21
     - 39.26
     - 33.41
     - 10.42
     - 5.85
     - 1.94
     - 2331.7
     - ``random_seed_2``

What failed or went unchecked
-----------------------------

- The bench's 12 runs took 45 s together in the sign-off's Verilator build,
  over the 40 s that its help asks for (25.7 s in run 012). The larger virus
  and capacity cases add most of it.
- Seven mutants survive, the same seven as in run 012. Probes bound into the
  clock-gate cell and the macros caught five of them, but the design check
  forbids a bench that reaches inside the design, so they were taken out
  (f157bf9). The synchronizer mutant is equivalent, since its reset is always
  released after the parser's, which masks its value until then. The scan
  start mutant shows a real difference: windows that arrive during the table
  scan after a load wait in the parser in the RTL, while the reference model
  stages them and the interface specification does not say which is meant.
- The rtl check settles 6 of its 26,895 compare points (``win_index``) by
  20,000 random cycles rather than a proof.
- The ``images`` run draws more standard-cell power than the virus, and its
  IR drop is not analysed.
- One VSS hot spot lies 45 um below ``u_wave_1`` with a large clock inverter
  2 um away (runs/ir_record.rst); no change was made for it.
- ``signoff run --release`` was not run.
