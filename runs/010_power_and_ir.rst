Power of every bench run and static IR at 1.25 times the power
===============================================================

Sign-off's power and ir checks ran once for each of the twelve bench runs
(``make power``) on the routed chip built at commit 084bc72, with the bench
and configuration of commit d687d58. Each run's activity comes from the final
netlist over the window that the run prints (``power_from_ns`` to
``power_to_ns``), at the typical corner, and the six VDD and six VSS core
pads are the IR feed points.

Power in mW over each run's window, time in us. Core leaves out the pads, and
standard cells leave out the SRAM macros as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Total
     - Core
     - Standard cells
     - Clock
     - Macros
     - Pads
     - Window
   * - ``workload``
     - 40.46
     - 38.34
     - 32.11
     - 9.99
     - 6.24
     - 2.12
     - 896.4
   * - ``virus``
     - 51.26
     - 49.28
     - 31.86
     - 9.99
     - 17.42
     - 1.99
     - 358.1
   * - ``idle``
     - 4.89
     - 4.85
     - 4.84
     - 2.31
     - 0.01
     - 0.04
     - 597.0
   * - ``bist``
     - 68.58
     - 68.54
     - 32.39
     - 9.99
     - 36.15
     - 0.04
     - 542.2
   * - ``host_reset``
     - 39.80
     - 37.99
     - 32.10
     - 9.99
     - 5.89
     - 1.81
     - 1075.8
   * - ``core_reset``
     - 31.71
     - 30.45
     - 26.69
     - 8.71
     - 3.76
     - 1.26
     - 1016.1
   * - ``balance``
     - 38.13
     - 36.47
     - 31.24
     - 9.73
     - 5.22
     - 1.66
     - 12633.9
   * - ``images``
     - 51.03
     - 46.07
     - 34.65
     - 9.99
     - 11.42
     - 4.96
     - 3946.5
   * - ``loads``
     - 39.59
     - 37.89
     - 32.25
     - 9.96
     - 5.64
     - 1.70
     - 11909.9
   * - ``staged_last``
     - 39.80
     - 38.10
     - 32.39
     - 9.99
     - 5.71
     - 1.70
     - 11840.8
   * - ``random +seed=1``
     - 39.67
     - 37.76
     - 31.94
     - 9.99
     - 5.82
     - 1.92
     - 1434.6
   * - ``random +seed=2``
     - 39.81
     - 37.86
     - 32.01
     - 9.99
     - 5.85
     - 1.94
     - 2331.7

.. code-block:: text

   FAIL virus highest: test=virus draws 49.28 mW from the core supply, the next is test=bist with 68.54 mW
   FAIL idle share: test=idle 4.836 mW is 15.1% of test=workload 32.107 mW in standard cells (at most 15%)
   PASS IR of test=virus on VDD: 2.739 mV at 1.25 times the power (at most 24 mV), 2.191 mV at (2059.7, 2003.4)
   PASS IR of test=virus on VSS: 2.394 mV at 1.25 times the power (at most 24 mV), 1.915 mV at (1835.9, 1598.6)
   PASS IR of test=bist on VDD: 3.347 mV at 1.25 times the power (at most 24 mV), 2.678 mV at (2082.0, 2003.4)
   PASS IR of test=bist on VSS: 2.824 mV at 1.25 times the power (at most 24 mV), 2.259 mV at (2140.8, 2045.0)

Static drop is linear in the currents, so the drop at 1.25 times the power
is 1.25 times the drop that sign-off computes at the run's own power. The
hot spots of both rails lie near the middle of the core, between (1836,
1599) and (2302, 2218) um, the point farthest from the pads, above the lanes
and the charge table. The worst drop, 3.35 mV on VDD under BIST activity, is
0.28% of the 1.2 V supply.

Two targets are missed:

- The BIST run draws 68.5 mW, the virus run 49.3 mW. BIST runs March C- on
  four state banks at once (36.2 mW of macro power), which the 50,000-cycle
  limit on ``bist_cycles`` needs; the virus run reaches one read and one
  write of the banks and both table reads per cycle (17.4 mW). The
  three-step BIST of DR-6 was meant to keep the virus highest, and the
  estimate behind it gave the virus 39 mW of macro power. The IR analysis
  was run on both activities, and both pass with a wide margin.
- Idle standard-cell power is 15.1% of the workload's, 0.1 point over. Of the
  4.84 mW, 2.31 mW is the clock trees up to the unit gates, which run
  whenever the oscillator does. The memory BIST controller's clock, which no
  functional run needs, is not gated.

Each check of the report was seen to fail on changed outputs
(``make power-report-fails``) and the feed-point search on a DEF without a
pad strap (``make feed-points-fails``).
