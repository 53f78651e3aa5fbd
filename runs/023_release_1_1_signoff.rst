Release 1.1 with the test_mode buffer and the bank 4 diode: make signoff alone, then the release run
====================================================================================================

``make signoff`` ran once, as one call, in a clean clone of commit 4f47a79
that sat beside the locked limits. Beside it ran only small jobs: the
equivalence attempts below (under 2 GB each), two partial sign-off runs of
the benches for the new idle-bench test, and the clock reports below; no
other sign-off. It removed the flow's results and
built the chip from the sources to the sealed and filled GDS, ran the
sign-off with ``--record`` on that build, and then the own checks. The
layout scripts are those of 0973e1c and the RTL is the freeze at 1f2458a;
the commits since change the utilization check (b957ddf), the README and
the records. The routed DEF is byte for byte the one of run 022.

Sign-off inside make signoff
----------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  bench        16 of 16 items passed, 338 s
   PASS  crossings    8 of 8 items passed, 443 s
   PASS  equiv        6 of 6 items passed, 557 s
   PASS  placement    3 of 3 items passed, 605 s
   PASS  antenna      1 of 1 items passed, 638 s
   PASS  grid         11 of 11 items passed, 1022 s
   PASS  parasitics   3 of 3 items passed, 1150 s
   PASS  electrical   28 of 28 items passed, 1157 s
   PASS  slack        54 of 54 items passed, 1169 s
   PASS  corners      15 of 15 items passed, 1173 s
   PASS  routing      5 of 5 items passed, 1702 s
   PASS  clocks       12 of 12 items passed, 1754 s
   PASS  exceptions   3 of 3 items passed, 1755 s
   PASS  constrained  26 of 26 items passed, 1802 s
   PASS  sdc          30 of 30 items passed, 1868 s
   PASS  power        4 of 4 items passed, 1871 s
   PASS  coverage     3 of 3 items passed, 1888 s
   PASS  gatesim      24 of 24 items passed, 2125 s
   PASS  macros       15 of 15 items passed, 3381 s
   PASS  ir           2 of 2 items passed, 3684 s
   PASS  rtl          7 of 7 items passed, 3864 s
   PASS  mutants      2 of 2 items passed, 4296 s
   PASS  lvs          26 of 26 items passed, 6042 s
   PASS  drc          3 of 3 items passed, 9713 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=15250 bench_power_from_ns=6.5848e+05 bench_power_to_ns=1.0166e+06 bench_virus_link_bytes=2845 bench_virus_link_cycles=17906 bench_bist_cycles=46087 synth_cells=28595 die_area_um2=1.5054e+07 core_area_um2=9.3404e+06 cell_area_um2=8.0159e+05 wire_length_um=4.049e+06 power_mw=54.033 period_ns=11.765 setup_slack_ns=0.55901 hold_slack_ns=0.076158 timed_endpoints=56216 exceptions=30 excepted_endpoints=5289 max_delays_ns=86.765
   SIGNOFF PASS onitsha_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

.. code-block:: text

   PASS check-scan-shift: 4 chains of 1976, 1976, 1976, 1976 flops, 8416 of 8416 bits right at scan_out, exit status 0, 3.1 s
   PASS check-reset-x: 9 control outputs, 0 of 288000 samples unknown over 16000 core cycles after reset, exit status 0, 2.3 s
   PASS check-utilization: 51.9% of the core under cells and macros (plan 52%, band 49% to 55%)
   PASS check-insertion: core_clk insertion at most 2.978 ns, limit 3.5 ns (main tree 2.612 to 2.978 ns over 7791 pins, early branch 0.926 to 1.713 ns over 14)
   PASS virus highest: test=virus draws 52.07 mW from the core supply (virus), the next is test=images with 48.34 mW (images), 12 of 12 runs read
   PASS idle share: test=idle 0.721 mW (idle) is 2.1% of test=workload 34.159 mW (workload) in standard cells (at most 15%)
   PASS IR of test=virus on VDD: 2.865 mV at 1.25 times the power (at most 24 mV), 2.292 mV at (2177.3, 2169.7) from virus/ir/VDD.voltage.csv
   PASS IR of test=virus on VSS: 2.702 mV at 1.25 times the power (at most 24 mV), 2.162 mV at (1707.8, 1992.1) from virus/ir/VSS.voltage.csv
   PASS IR of test=virus: worst node 2.292 mV against sign-off's ir_drop_mv 2.292 mV
   PASS IR of test=bist on VDD: 2.122 mV at 1.25 times the power (at most 24 mV), 1.698 mV at (2659.2, 2237.8) from bist/ir/VDD.voltage.csv
   PASS IR of test=bist on VSS: 1.927 mV at 1.25 times the power (at most 24 mV), 1.542 mV at (2222.4, 2294.5) from bist/ir/VSS.voltage.csv
   PASS IR of test=bist: worst node 1.698 mV against sign-off's ir_drop_mv 1.698 mV

Each check also failed on its bad inputs (``check-scan-shift-fails``,
``check-reset-x-fails``, ``check-utilization-fails``,
``check-insertion-fails`` and the power report's bad inputs), and
``make signoff`` exited with status 0. The mended utilization check
(b957ddf) reads 51.9% inside ``make signoff`` and passes. The power of every
bench run is the same as in run 022 to the last digit printed (idle
0.721 mW, workload 34.159 mW in standard cells, virus 52.07 mW from the core
supply, images next at 48.34 mW), as is IR.

Release run on the same build
-----------------------------

``signoff run signoff/onitsha_tcon.toml --release -j 8`` with its own output
folder, started on the same build once the sign-off inside ``make signoff``
had ended (06:54 UTC), with CI beside it for its last 15 minutes. When this
record was written it had passed every check that had ended but one, LVS
(26 of 26) among them, and failed mutants as in runs 019 and 022:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3818 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  lvs          26 of 26 items passed, 5649 s

DRC (the density deck, over 80 minutes in) and the record check were still
running at 09:10 UTC, so this run has no verdict line; with mutants failed
it cannot pass, and release 1.1 is not declared. Run 024 repeats it to its verdict:
SIGNOFF FAIL on mutants alone.

Clock insertion
---------------

core_clk insertion rose from 2.767 ns (run 019) to 2.978 ns in run 022, and
is 2.978 ns here, under the 3.5 ns limit. ``make clock-gate-arrivals``
(``flow/clock_gate_arrivals.tcl``) lists, after the clock tree step, the
arrival at each clock gate's clock pin and the latest arrival at the
registers beneath it. It ran on this build's clock tree database and on
that of a build of 5572050's layout scripts (the flow of run 019, before the
pad buffer) kept on the machine; slow corner, wires estimated from
placement:

.. list-table::
   :header-rows: 1

   * - Group
     - Gate clock pin, 5572050 / here (ns)
     - Latest register, 5572050 / here (ns)
   * - free clock (58 pins, padded to the gated leaves)
     - n/a
     - 3.032 / 3.237
   * - core idle gate, registers directly beneath (479)
     - 0.346 / 0.346
     - 3.044 / 3.221
   * - match gate (1,815)
     - 1.663 / 1.634
     - 3.022 / 3.117
   * - lane gate (1,572)
     - 1.921 / 2.030
     - 3.039 / 3.130
   * - window gate (1,520)
     - 1.991 / 2.039
     - 2.976 / 3.122
   * - row output buffer gate (996)
     - 2.095 / 2.256
     - 2.968 / 3.109
   * - bank column gates, east and west (316 each)
     - 2.029 / 2.020 and 2.029 / 2.092
     - 2.987 / 3.138 and 3.048 / 3.092
   * - bank read gates (64 each, eight)
     - 2.396 to 2.445 / 2.466 to 2.576
     - 2.955 to 3.020 / 3.090 to 3.130
   * - wave table read gates (64 each, two)
     - 2.481 and 2.450 / 2.550 and 2.570
     - 3.056 and 2.987 / 3.117 and 3.143
   * - BIST gate (91)
     - 2.284 / 2.378
     - 2.966 / 3.126

The idle gate and the root are where they were (the gate's clock pin at
0.346 ns in both). Every group beneath it ends 0.04 to 0.21 ns later, so the
whole tree moved, not one branch. The tree builder made a deeper tree on
the new placement: in the routed DEF, the buffers on the gated net's tree
are named up to level 14 (155 of them) against level 13 (146) before. The
placement differs everywhere because the locked buffer and its halo at the
test_mode pad go in before global placement. The rise is the tree builder's
answer to that placement, not a slower path at the root, and it leaves
0.52 ns to the limit; nothing was changed for it.

Mutant equivalence attempts
---------------------------

While the sign-off ran, eqcheck compared each of the six power-only
survivors (0, 14, 15, 20, 22 and 30) with the unchanged RTL from reset,
registers free (``doc/mutants.rst``). These six ran from a first form of
``tools/mutant_equiv.sh`` with the same source edits and the same job keys,
before the script was committed; the last two rows ran through the
committed script.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Budget
     - Result
   * - 0, 14, 15, 20, 22, 30
     - 30 minutes each (2 threads; 4 for mutant 20)
     - no answer (exit 2): no relation between the registers found
   * - 20, registers that no reset sets chosen after reset
     - 50 minutes (3 threads)
     - no answer (exit 2)
   * - none (the RTL itself)
     - 30 minutes (2 threads)
     - equivalent (exit 0), in under a minute
   * - 6, caught by the pin-level bench (the bad input)
     - 20 minutes (2 threads)
     - no answer (exit 2), so the script fails

The comparison proves the unmutated netlist but settles neither the
survivors nor a mutant known to differ, so it is no evidence either way;
the pending row for the release bar on mutants stays as it was.

Notes
-----

- ``make signoff`` took 233 minutes (03:47 to 07:40 UTC): about 27 minutes
  to the GDS, 162 for the sign-off, whose DRC ended 61 minutes after LVS,
  and 44 for the own checks.
- Sign-off's setup and hold slack: +0.559 / +0.076 ns (``runs/signoff.csv``,
  written by this run), against +0.577 / +0.077 ns in run 019.
- The routed DEF equals run 022's byte for byte, and ``strmcmp`` finds the
  two GDS files equal (they differ only in their time stamps). The hand-off
  views built on a copy of run 022's build (``doc/handoff.rst``) therefore
  describe this layout, and were not built again.
- The router's noise estimate flags no net after global or detailed routing,
  as in run 022.
