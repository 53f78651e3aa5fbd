Idle power of release 1.0, by unit and clock segment
====================================================

Release 1.1 is a power recovery for the idle state, where the label spends
over 99% of its life. Before any RTL change we broke the idle run's power of
the release 1.0 chip down by unit and by clock-tree segment, and listed the
registers whose clock still toggles while the chip idles.

How it was run
--------------

Release 1.0 (commit 34a7c35) was built again in a work tree of its own with
``make final``, and the sign-off's power check ran on the ``idle``,
``workload`` and ``virus`` bench runs (``power/bench_power.py ... run``, as
``make power-runs`` calls it, one core a run). The routed DEF is the one that
runs 014 and 015 signed off, since the flow's thread counts are pinned. The
breakdown is ``make idle-breakdown`` (``power/idle_breakdown.py``). It walks
each clock from its pad through buffers, inverters and clock gates in the
routed DEF, gives every tree cell a segment, sums the power check's
per-instance table by unit, and reads each register's clock-pin toggle rate
from the run's activity. It fails when a file, an instance's power or a
register's activity is missing.

Power is the typical corner's, over the idle run's power window (the idle
stretch after the last frame, 3 frame times and 5,000 cycles).

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (mW)
   * - ``idle``
     - 4.541
   * - ``workload``
     - 33.507
   * - ``virus``
     - 33.740

The idle share is 4.541 / 33.507 = 13.6%, as in run 015.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit or segment
     - Idle power (mW)
     - Registers clocked while idle
   * - core_clk tree, pad to the unit gates and the free registers
     - 1.890 (256 tree cells)
     -
   * - ``u_parser``
     - 0.854
     - 233
   * - ``u_scheduler``
     - 0.598
     - 163
   * - ``u_ring``, core and host sides
     - 0.371
     - 72 on core_clk, 50 on host_clk
   * - host_clk tree
     - 0.236 (50 tree cells)
     -
   * - core_clk early branch of the north outputs
     - 0.144 (7 tree cells)
     -
   * - ``u_host_link``
     - 0.136
     - 53
   * - ``u_row_output``
     - 0.118
     - 18 on the main tree, 14 on the early branch
   * - ``u_pipeline`` top level, ``u_datapath``
     - 0.079
     - 21
   * - reset and BIST-start synchronizers
     - 0.030
     - 6 on core_clk, 4 on host_clk
   * - ``u_mbist``
     - 0.026
     - 7 (start edge and ``test_mode`` history)
   * - the 17 unit clock gates
     - 0.022
     -
   * - repair, tie and other cells
     - 0.033
     -
   * - window table and target fetch (leakage)
     - 0.002
     -

So 2.29 mW, half of the idle power, is clock tree, and almost all of the rest
is the 534 core_clk and 108 host_clk registers that no unit gate covers. The
16 gated register groups (banks, tables, lanes, match and active sets, row
buffers and the BIST controller, 7,256 registers) see no clock edge in the
idle stretch: their gates work. Every tree cell below a unit gate draws
nothing.

What this means for release 1.1
-------------------------------

A gate at the root of the core_clk tree removes the trunk below it and the
clock of every free core register except those that must wake the core. What
is left is the clock pad's short stretch, the always-on registers with their
share of the tree, the early branch of the north outputs (0.144 mW plus
about 0.05 mW in its 14 registers) and the whole host_clk side (0.236 mW of
tree, 0.136 mW in ``u_host_link`` and about half of ``u_ring``). By the
per-register figures above (about 3.7 uW a register) the host_clk side alone
comes near 0.5 mW, so reaching 1.0 mW needs the host side reviewed too, and
probably a gate of its own. These are estimates from this table, not runs.

Reproduce: in a work tree of 34a7c35, ``make final``, then
``python3 power/bench_power.py --out build/onitsha_tcon/power run --config
signoff/onitsha_tcon.toml --build build/onitsha_tcon test=idle
test=workload test=virus``, and ``make idle-breakdown`` from this commit's
checkout with ``DESIGN_BUILD_DIR`` set to that build.
