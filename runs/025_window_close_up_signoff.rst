The window table's close-up after a host flush: make signoff from a clean clone
===============================================================================

A host reset alone drops the staged image windows, and the fill windows stay
staged. The window table cleared the dropped slots' valid bits but kept them
counted until the next frame, so with 15 fills kept out of 30 staged windows
only 10 new windows could join the next frame, and a keep window sent after
the reset could land a frame after the older fill that it was meant to mask.
Commit 87940e5 makes the kept windows close up after a drop: on alternate
cycles the even or the odd slots take the window from the slot above when
they hold none, and an empty top slot leaves the count. Staging waits for at
most 80 cycles meanwhile, and the match gate stays open. A first form that
shifted every window over the lowest hole put a 40-slot prefix in front of
each field's select and missed the clock by 0.8 to 1.6 ns in the synthesis
estimate, so it was replaced before any layout.

The change is taken through a new layout run of the unchanged flow scripts,
not an ECO: the layout's hooks (the ``test_mode`` pad buffer, the diode list
for bank 4 and the routed timing ECO) run as in run 023, and the tree holds
no ECO or metal-change script that this layout no longer needs.

``make signoff`` ran once, as one call, in a clean clone of commit 65952af
that sat beside the locked limits, from 00:05 UTC. Beside it ran only small
jobs: ``make handoff``, ``make hop-timing`` and ``make clock-gate-arrivals``
on a build of the same layout in a folder of its own, unit-bench runs, and
CI from a clean clone while DRC ran. The routed DEF of that other build
equals this run's byte for byte (sha256 73abd867...).

Sign-off inside make signoff
----------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 122 s
   PASS  crossings    8 of 8 items passed, 143 s
   PASS  placement    3 of 3 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  electrical   28 of 28 items passed, 192 s
   PASS  slack        54 of 54 items passed, 195 s
   PASS  corners      15 of 15 items passed, 198 s
   PASS  bench        16 of 16 items passed, 201 s
   PASS  grid         11 of 11 items passed, 270 s
   PASS  clocks       12 of 12 items passed, 278 s
   PASS  constrained  26 of 26 items passed, 278 s
   PASS  sdc          30 of 30 items passed, 278 s
   PASS  exceptions   3 of 3 items passed, 279 s
   PASS  coverage     3 of 3 items passed, 369 s
   PASS  gatesim      24 of 24 items passed, 734 s
   PASS  power        4 of 4 items passed, 1218 s
   PASS  macros       15 of 15 items passed, 1238 s
   PASS  ir           2 of 2 items passed, 1347 s
   PASS  routing      5 of 5 items passed, 1371 s
   PASS  rtl          7 of 7 items passed, 1425 s
   PASS  lvs          26 of 26 items passed, 2278 s
   PASS  mutants      2 of 2 items passed, 2287 s
   PASS  drc          3 of 3 items passed, 3668 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=15250 bench_power_from_ns=6.5848e+05 bench_power_to_ns=1.0166e+06 bench_virus_link_bytes=2845 bench_virus_link_cycles=17906 bench_bist_cycles=46087 synth_cells=31107 die_area_um2=1.5054e+07 core_area_um2=9.9853e+06 cell_area_um2=8.2902e+05 wire_length_um=4.3462e+06 power_mw=54.132 period_ns=11.765 setup_slack_ns=0.58188 hold_slack_ns=0.052058 timed_endpoints=56224 exceptions=30 excepted_endpoints=5292 max_delays_ns=86.765
   SIGNOFF PASS onitsha_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

.. code-block:: text

   PASS check-scan-shift: 4 chains of 1977, 1976, 1976, 1976 flops, 8420 of 8420 bits right at scan_out, exit status 0, 0.9 s
   PASS check-reset-x: 9 control outputs, 0 of 288000 samples unknown over 16000 core cycles after reset, exit status 0, 0.9 s
   PASS check-utilization: 52.2% of the core under cells and macros (plan 52%, band 49% to 55%)
   PASS check-insertion: core_clk insertion at most 3.188 ns, limit 3.5 ns (main tree 2.772 to 3.188 ns over 7792 pins, early branch 0.915 to 1.697 ns over 14)
   PASS virus highest: test=virus draws 52.17 mW from the core supply (virus), the next is test=images with 48.37 mW (images), 12 of 12 runs read
   PASS idle share: test=idle 0.731 mW (idle) is 2.1% of test=workload 34.235 mW (workload) in standard cells (at most 15%)
   PASS IR of test=virus on VDD: 2.825 mV at 1.25 times the power (at most 24 mV), 2.260 mV at (1786.8, 1867.3) from virus/ir/VDD.voltage.csv
   PASS IR of test=virus on VSS: 2.651 mV at 1.25 times the power (at most 24 mV), 2.121 mV at (2227.7, 1992.1) from virus/ir/VSS.voltage.csv
   PASS IR of test=bist on VDD: 2.151 mV at 1.25 times the power (at most 24 mV), 1.721 mV at (1189.9, 2139.5) from bist/ir/VDD.voltage.csv
   PASS IR of test=bist on VSS: 1.845 mV at 1.25 times the power (at most 24 mV), 1.476 mV at (1926.2, 2370.1) from bist/ir/VSS.voltage.csv

Each own check also failed on its bad inputs, and ``make signoff`` exited
with status 0, after 92 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023 (4f47a79)
     - Run 025 (65952af)
   * - Standard cells at synthesis (sign-off's count, ``synth_cells``)
     - 28,595
     - 31,107
   * - Cell area (sign-off)
     - 801,589 um2
     - 829,016 um2
   * - Utilization of the core (own check)
     - 51.9%
     - 52.2%
   * - Setup / hold, 54 items (sign-off)
     - +0.559 / +0.076 ns
     - +0.582 / +0.052 ns
   * - core_clk insertion (own check)
     - 2.978 ns
     - 3.188 ns
   * - Idle run, standard cells
     - 0.721 mW
     - 0.731 mW
   * - Virus from the core supply, next run
     - 52.07 mW, ``images`` 48.34
     - 52.17 mW, ``images`` 48.37
   * - IR at 1.25 times the virus power, VDD / VSS
     - 2.865 / 2.702 mV
     - 2.825 / 2.651 mV
   * - IR at 1.25 times the BIST power, VDD / VSS
     - 2.122 / 1.927 mV
     - 2.151 / 1.845 mV
   * - Scan shift
     - 8,416 of 8,416 bits
     - 8,420 of 8,420 bits
   * - Mutants, pin-level bench alone, all / control
     - 24 of 30 / 17 of 20
     - 23 of 30 / 16 of 20
   * - Mutants with the extra benches, all / control
     - 30 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
   * - Coverage, lines / branches, all benches
     - 99.6% / 99.1%
     - 99.6% / 98.8%

Synthesis adds about 2,500 cells for the close-up's multiplexers in front of
the 40 staged slots, 0.4% of the area. The draw of mutants is new, since the
RTL changed; ``doc/mutants.rst`` lists each survivor of the pin-level bench.

Tests
-----

The window bench (``tb/window_tb.sv``) runs in the sign-off as a third extra
bench. On the RTL before the mend both its tests fail: flush_refill with "10
of the 20 fills sent after the host reset do not drive phase 0 of their
transition" in the first frame after the reset, flush_mask with "2 of the 2
fills under the keep window are not at level 0" in each of three frames; the
tracker finds 8 to 20 levels a frame that differ from the model. On the
mended RTL both pass. The unit bench of ``pixel_pipeline`` fails on the old
RTL ("staged set ready while its holes close", then "stage_ready 0 with 25
slots used") and passes on the new one with seeds 1 and 7. It had failed on
every run since the idle gates gave the scheduler its free clock, which the
bench never connected; it is connected now.

Notes
-----

- core_clk insertion rose from 2.978 to 3.188 ns, under the 3.5 ns limit.
  ``make clock-gate-arrivals`` on the clock tree database of the other build
  of this layout puts the core idle gate's clock pin at 0.341 ns (0.346 in
  run 023) and every gate below it later by 0.2 to 0.35 ns (match gate
  1.634 to 1.997 ns, lane gate 2.030 to 2.281 ns), so the whole tree moved
  again on the new placement, as in run 023. The tree was not analysed
  further, and 0.31 ns remain to the limit.
- The repair's noise estimate flags no net of ``test_mode``. After global
  routing it flags one net ahead of set or reset pins, the ``core_rst_n``
  pad's inner pin to its first buffer (``_00798_``, 0.63 of the supply);
  after detailed routing it flags none. No sign-off check judges crosstalk.
- The diode at bank 4's ``A_BIST_ADDR[8]`` is put in by the routed ECO as
  before, and the antenna check passes.
- Global routing overflows by 1 track on 1 gcell edge, as in run 023; the
  router ends with 0 violations.

Release run on the same build
-----------------------------

``signoff run signoff/onitsha_tcon.toml --release -j 8`` with its own output
folder, started once ``make signoff`` had ended (01:43 UTC), alone, 76
minutes. At a release only the pin-level bench counts for mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2330 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  lvs          26 of 26 items passed, 2860 s
   PASS  drc          3 of 3 items passed, 4527 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL onitsha_tcon (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The survivors are 0, 14, 15, 20, 21, 24 and 25, as the benches-and-mutants
runs found; ``doc/mutants.rst`` gives each. Release 1.1 is not declared.
