The core ring's 5 um spacing and two window bench tests: make signoff from a clean clone
=========================================================================================

Two faults at the pins and one layout rule had no check that could fail on
them:

- The core ring's two TopMetal2 lines were 15 um wide and 3 um apart along
  the south and north sides of the core. The kit asks for 5 um beside a
  TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR).
  The sign-off's DRC passed on that layout (run 025).
- The parser's register address loading in every cycle except at a register
  write's header, and the window table's active image flag kept when the
  active set retires, each passed every test of the window bench and all
  12 runs of the pin-level bench.

Commit b0b9ab4 makes the ring's lines 14 um wide and 5 um apart
(``flow/pdn.tcl``), which keeps the ring's 37 um depth from the core edge
and its 3 um to the I/O cells, and adds ``check-wide-space`` to the own
checks of the routed chip. Commit 899aaa6 adds the window bench's
queued_register and image_room tests and runs them in the sign-off. The RTL
is unchanged (87940e5).

``make signoff`` ran once, as one call, in a clean clone of commit b0b9ab4
beside the locked limits, from 01:17 UTC, 118 minutes, with no other
sign-off beside it. CI from a clean clone of the same commit ran beside its
first 12 minutes. The routed DEF equals, byte for byte, that of an earlier
build of the same scripts in a folder of its own (sha256 6af33fa4...).

Sign-off inside make signoff
----------------------------

.. code-block:: text

   PASS  slack        54 of 54 items passed, 408 s
   PASS  gatesim      24 of 24 items passed, 1062 s
   PASS  power        4 of 4 items passed, 1707 s
   PASS  routing      5 of 5 items passed, 1782 s
   PASS  ir           2 of 2 items passed, 1842 s
   PASS  mutants      2 of 2 items passed, 2857 s
   PASS  lvs          26 of 26 items passed, 3545 s
   PASS  drc          3 of 3 items passed, 4570 s
           note: not counted: 801 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   figures: ... cell_area_um2=8.296e+05 wire_length_um=4.3752e+06 power_mw=54.282 period_ns=11.765 setup_slack_ns=0.58999 hold_slack_ns=0.057339 timed_endpoints=56230 ...
   SIGNOFF PASS onitsha_tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed as well (lock, design, size, structure, crossings,
placement, bench, equiv, antenna, parasitics, electrical, corners, grid,
coverage, constrained, clocks, sdc, exceptions, macros, rtl, goals).

Own checks
----------

.. code-block:: text

   PASS check-scan-shift: 4 chains of 1977, 1976, 1976, 1976 flops, 8420 of 8420 bits right at scan_out, exit status 0, 1.0 s
   PASS check-reset-x: 9 control outputs, 0 of 288000 samples unknown over 16000 core cycles after reset, exit status 0, 2.2 s
   PASS check-utilization: 52.2% of the core under cells and macros (plan 52%, band 49% to 55%)
   PASS check-insertion: core_clk insertion at most 3.065 ns, limit 3.5 ns (main tree 2.736 to 3.065 ns over 7792 pins, early branch 0.920 to 1.734 ns over 14)
   PASS check-wide-space: no place of TM2.bR on layer 134/0 (356 wide parts among 380 merged shapes)
   PASS check-wide-space-fails: 3 bad inputs fail, 3 good ones pass
   PASS virus highest: test=virus draws 52.32 mW from the core supply (virus), the next is test=images with 48.54 mW (images), 12 of 12 runs read
   PASS idle share: test=idle 0.734 mW (idle) is 2.1% of test=workload 34.371 mW (workload) in standard cells (at most 15%)
   PASS IR of test=virus on VDD: 2.848 mV at 1.25 times the power (at most 24 mV), 2.278 mV at (1796.6, 2252.9) from virus/ir/VDD.voltage.csv
   PASS IR of test=virus on VSS: 2.698 mV at 1.25 times the power (at most 24 mV), 2.158 mV at (1933.4, 2256.7) from virus/ir/VSS.voltage.csv
   PASS IR of test=bist on VDD: 2.151 mV at 1.25 times the power (at most 24 mV), 1.721 mV at (1190.6, 1293.3) from bist/ir/VDD.voltage.csv
   PASS IR of test=bist on VSS: 1.845 mV at 1.25 times the power (at most 24 mV), 1.476 mV at (1136.6, 2566.6) from bist/ir/VSS.voltage.csv

Each own check also failed on its bad inputs, and the log of ``make
signoff`` ends without an error of make.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025 (65952af)
     - Run 026 (b0b9ab4)
   * - Core ring, width / space of its two lines
     - 15 / 3 um
     - 14 / 5 um
   * - TM2.bR places (``check-wide-space``)
     - 2, 3.00 um over 3,205.84 um (on a rebuild of 8c2f746, below)
     - 0
   * - Cell area (sign-off)
     - 829,016 um2
     - 829,596 um2
   * - Utilization of the core (own check)
     - 52.2%
     - 52.2%
   * - Setup / hold, 54 items (sign-off)
     - +0.582 / +0.052 ns
     - +0.590 / +0.057 ns
   * - core_clk insertion (own check)
     - 3.188 ns
     - 3.065 ns
   * - Idle run, standard cells
     - 0.731 mW
     - 0.734 mW
   * - Virus from the core supply, next run
     - 52.17 mW, ``images`` 48.37
     - 52.32 mW, ``images`` 48.54
   * - IR at 1.25 times the virus power, VDD / VSS
     - 2.825 / 2.651 mV
     - 2.848 / 2.698 mV
   * - IR at 1.25 times the BIST power, VDD / VSS
     - 2.151 / 1.845 mV
     - 2.151 / 1.845 mV
   * - Scan shift
     - 8,420 of 8,420 bits
     - 8,420 of 8,420 bits
   * - Mutants, pin-level bench alone, all / control
     - 23 of 30 / 16 of 20
     - 23 of 30 / 16 of 20 (76.7% / 80.0%, sign-off notes)
   * - Mutants with the extra benches, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - Coverage, lines / branches, all benches
     - 99.6% / 98.8%
     - 99.6% / 98.8%

The ring lies outside the rows, but its vias to the Metal1 rails change with
its width, so placement and routing differ from run 025's; the RTL and the
draw of mutants are the same, and so are the survivors (15, 99 and 107
with the extra benches).

The wide-line space
-------------------

``make gds`` on commit 8c2f746 (run 025's scripts) and on b0b9ab4 in
folders of their own gave the two GDS files. ``check-wide-space`` on the
first:

.. code-block:: text

     at (1939.92, 338.60): 3.00 um over 3205.84 um
     at (1939.92, 3539.68): 3.00 um over 3205.84 um
   FAIL check-wide-space: 2 places of TM2.bR on layer 134/0, the first at (1939.92, 338.60) with 3.00 um

and on the second it passes, as above. The kit's own deck,
``run_drc.py --table=topmetal2 --no_feol --no_beol --no_density`` in deep
mode, ran TM2.bR on both files and reported no marker on either; a flat run
was stopped after 6 minutes while still reading the layers. The check's
small layouts (``flow/wide_space_cases.py``) fail and pass as the rule says.

The two tests
-------------

``make fault-bench`` in the clean clone of b0b9ab4, seed 1:

.. code-block:: text

   FAULT=none TEST=queued_register: PASS: test queued_register passes on the unchanged RTL
   FAULT=none TEST=image_room: PASS: test image_room passes on the unchanged RTL
   FAULT=register_select TEST=queued_register: PASS: test queued_register catches fault register_select: cycle 165534: frame started 70000 cycles after the previous one, period 100000
   FAULT=image_retire TEST=image_room: PASS: test image_room catches fault image_retire: cycle 75960: the ring took 500 of 576 nop words within 20000 cycles after the image window's frame
   FAULT=register_select TEST=image_room: FAIL: test image_room passes with fault register_select in the RTL
   FAULT=image_retire TEST=queued_register: FAIL: test queued_register passes with fault image_retire in the RTL

The last two lines are the runs in which the target must fail: each test
catches its own fault only. With image_retire the image_room run also
reports ``host_ready did not rise within 100 host cycles after the host
reset`` and ends at the watchdog. The window bench's flush_refill and
flush_mask tests pass with either fault. The pin-level bench's 12 runs,
each run once in the simulator on a copy with each fault, pass with
either; that bench is locked in this job. In the sign-off's bench build
both new tests pass on the unchanged RTL (bench, coverage and mutants
above, and CI at b0b9ab4).

Notes
-----

- core_clk insertion fell from 3.188 to 3.065 ns on the new placement; the
  tree was not analysed.
- Global routing overflows by 1 track on 1 gcell edge, as in run 025; the
  router ends with 0 violations, and the routed ECO puts the diode at bank
  4's ``A_BIST_ADDR[8]`` as before.
- The repair's noise estimate after global routing flags the ``core_rst_n``
  pad's inner net ``_00798_`` at 0.64 of the supply (0.63 in run 025), and
  no net after detailed routing. It was read, not changed.
- ``signoff run --release`` was not run on this build.
