IR drop and hot spots by change
===============================

This record follows the static IR drop of the power-virus run through every
change to the chip since the first IR analysis (run 010). Each row gives the
worst drop on each rail at 1.25 times the virus power, the three hot spots of
each rail with what sits under them, and the timing of the same build.

The drops come from sign-off's ir check on the virus run's activity, with the
six VDD and six VSS core pads as feed points. They are scaled by 1.25 as the
power report scales them (``power/bench_power.py``), because static drop is
linear in the currents. ``make ir-record`` runs ``power/ir_hotspots.py`` on the
virus and BIST runs of a build and writes ``ir_hotspots.txt`` and one map per
run and rail (``ir_maps/``) beside the power outputs.

A hot spot is a node with no worse node within 150 um. The worst node of the
rail is the first, and the next two are the worst such nodes at least 300 um
from the spots before them. What sits under a spot is what lies within 100 um
of it: the units of the logic cells, the macros (distance to the outline), the
clock gates and the clock buffers of size 8 or more, each with the gate or pad
at the root of its tree. Many logic cells carry flat names after synthesis,
and those are counted in the unit of most cells on their nets.

The stripes of the power grid have not changed since run 010:
``flow/pdn.tcl`` and ``flow/pad_straps.tcl`` changed in commit 9ce1916,
before the build of run 010, and the layouts below carry the same 67
TopMetal1 and 69 TopMetal2 stripe shapes of 10 um and 376 Metal5 stripes
over the macros. With the larger pad ring of run 013 the feed points moved
by up to 27 um. From run 026 on (commit b0b9ab4) the core ring's two lines
are 14 um wide and 5 um apart, where they were 15 um wide and 3 um apart;
the feed points stay where they were.

Drops and hot spots
-------------------

Drops in mV at 1.25 times the virus power, against the 24 mV limit. Timing is
the flow's view of the routed chip, setup at the slow corner and hold at the
fast corner.

.. list-table::
   :header-rows: 1

   * - Run and change
     - VDD
     - VSS
     - Hot spots, at (x, y) in um
     - Setup (ns)
     - Hold (ns)
   * - Run 010, the first analysis. Build of commit 084bc72, bench of d687d58,
       49.3 mW analysed.
     - 2.739
     - 2.394
     - * VDD 1 (2059.7, 2003.4), 2.739 mV: ``u_mbist`` and ``u_lane_0``, a
         buf_8 of the ``u_gate_lanes`` tree at 2.9 um. The nearest clock
         gate is 364 um away, ``u_wave_1`` 616 um.
       * VDD 2 (1480.3, 2358.7), 2.451 mV: a sparse stretch with 9 logic
         cells, a buf_16 of the ``u_gate_lanes`` tree at 7.2 um. ``u_wave_1``
         267 um away.
       * VDD 3 (2068.3, 1451.5), 2.386 mV: ``u_windows``, a buf_8 of the
         core_clk main tree at 2.9 um. ``u_match_gate`` 290 um away.
       * VSS 1 (1835.9, 1598.6), 2.394 mV: ``u_charge``, ``u_scheduler`` and
         ``u_windows``, on a buf_4 of the main tree, an inv_8 of the
         ``u_gate_lanes`` tree at 7.2 um. ``u_gate_lanes`` 182 um away.
       * VSS 2 (2140.8, 2045.0), 2.389 mV: ``u_mbist`` and the datapath, a
         buf_8 of the main tree at 19.9 um. The nearest clock gate is 322 um
         away.
       * VSS 3 (2666.4, 2075.2), 2.314 mV: 48.5 um west of bank 6, an inv_8
         at 4.3 um and an inv_16 at 24.8 um of the ``u_gate_east`` tree. The
         gate itself is 256 um away.
     - +0.905
     - +0.085
   * - Run 012, the BIST controller's own clock gate. Commit d18826b, built
       at e696a3e, 49.5 mW analysed.
     - 2.606
     - 2.440
     - * VDD 1 (1857.6, 2358.7), 2.606 mV: ``u_row_output``, a buf_16 of the
         ``u_gate_lanes`` tree at 7.2 um. ``u_wave_1`` 261 um away, the
         nearest clock gate 587 um.
       * VDD 2 (2181.1, 1995.8), 2.460 mV: ``u_charge``, a buf_16 of the
         ``u_gate_lanes`` tree at 2.2 um. ``u_gate_east`` 262 um away.
       * VDD 3 (2365.4, 2328.5), 2.420 mV: a sparse stretch with 4 logic
         cells, a buf_16 of the ``u_gate_lanes`` tree at 7.2 um. ``u_wave_1``
         294 um away.
       * VSS 1 (1627.2, 1591.4), 2.440 mV: ``u_windows``, a buf_16 of the
         ``u_match_gate`` tree at 7.7 um and an inv_16 of the
         ``u_active_gate`` tree at 11.4 um. ``u_active_gate`` 191 um away.
       * VSS 2 (1767.4, 2097.9), 2.362 mV: ``u_charge``, a buf_16 of the
         ``u_gate_lanes`` tree at 6.7 um. ``u_wave_1`` 522 um away.
       * VSS 3 (2042.4, 1848.4), 2.345 mV: ``u_charge``, an inv_16 of the
         ``u_gate_lanes`` tree at 5.8 um. ``u_gate_lanes`` 135 um away.
     - +1.005
     - +0.090
   * - Run 013, the 40-window rebuild with the BIST output-register gates
       split and the 3,880 um outline. Commits 6007640 (RTL) and 2350f13
       (outline), 51.2 mW analysed.
     - 2.704
     - 2.634
     - * VDD 1 (2066.9, 2162.2), 2.704 mV: the datapath, ``u_scheduler`` and
         ``u_mbist``, a buf_8 of the main tree at 12.2 um, the clock gate
         ``u_mbist.u_gate`` at 85.1 um. ``u_wave_1`` 457 um away.
       * VDD 2 (1761.6, 2358.3), 2.666 mV: ``u_row_output``, on an inv_4 of
         the ``u_buffer_gate`` tree, an inv_8 of that tree at 68.9 um.
         ``u_wave_1`` 261 um away.
       * VDD 3 (1704.5, 1988.3), 2.665 mV: ``u_windows``, a buf_8 of the
         ``u_match_gate`` tree at 4.1 um. The nearest clock gate is 304 um
         away.
       * VSS 1 (2047.4, 2226.4), 2.634 mV: ``u_mbist`` and the datapath, a
         buf_8 of the main tree at 3.9 um, ``u_mbist.u_gate`` at 26.1 um.
         ``u_wave_1`` 393 um away.
       * VSS 2 (2004.0, 2574.2), 2.571 mV: 45.4 um below ``u_wave_1``,
         ``u_row_output`` and the table's own logic, an inv_16 of the main
         tree at 2.0 um, the table's read gate at 56.7 um.
       * VSS 3 (1733.3, 2022.3), 2.530 mV: ``u_windows``, a buf_8 of the
         ``u_match_gate`` tree at 2.5 um. The nearest clock gate is 320 um
         away.
     - +0.984
     - +0.089
   * - Run 014, the closing run, no change to the chip: ``make signoff`` from
       a clean clone of commit 1a5db4f rebuilt the layout of run 013 line for
       line. ``make ir-record`` on its build, 51.2 mW analysed.
     - 2.704
     - 2.634
     - The same six spots as run 013, at the same drops.
     - +0.909 (sign-off)
     - +0.072 (sign-off)

   * - Run 018, release 1.1: the idle gates and the core tree's root buffer
       at the west edge beside the clock pad, a gate at the head of the north
       outputs' branch, trunk hops of 1000 um (a clock-buffer change). Commit
       1f2458a with the flow of 5ec9357, 51.8 mW analysed.
     - 2.804
     - 2.711
     - * VDD 1 (2073.6, 2071.4), 2.804 mV: ``u_lane_1``, ``u_scheduler`` and
         the datapath, an inv_8 of the ``u_gate_lanes`` tree at 3.4 um. No
         macro within 100 um, ``u_wave_1`` 548 um away.
       * VDD 2 (1875.8, 1814.4), 2.735 mV: ``u_windows``, an inv_16 of the
         core tree at 5.4 um.
       * VDD 3 (1690.6, 2086.6), 2.731 mV: the middle of the core.
       * VSS 1 (2132.6, 2090.3), 2.711 mV: ``u_lane_1`` and ``u_lane_0``.
       * VSS 2 (1821.6, 2286.9), 2.637 mV: ``u_row_output`` and the
         datapath.
       * VSS 3 (1830.7, 1394.8), 2.415 mV: ``u_windows`` and ``u_parser``.
       * At the root, the idle gate reads 1.277 mV on VDD and 1.318 mV on
         VSS, the root buffer 1.311 and 1.583 mV, and the worst node within
         100 um of them 1.367 and 1.583 mV, under 60% of each rail's worst.
         Under the BIST activity the same nodes read 1.292 and 1.466 mV.
     - +0.661
     - +0.086

   * - Run 026, the core ring's lines 14 um wide and 5 um apart (kit rule
       TM2.bR), a power grid change; stripes, straps and feed points as
       before. ``make signoff`` from a clean clone of commit b0b9ab4, then
       ``make ir-record`` on its build, 52.3 mW analysed.
     - 2.848
     - 2.698
     - * VDD 1 (1796.6, 2252.9), 2.848 mV: ``u_lane_1``, ``u_mbist`` and
         ``u_wave_1``'s logic, a buf_8 of the ``u_gate_lanes`` tree at 39.2
         um. ``u_wave_1`` 367 um away.
       * VDD 2 (1194.2, 1670.8), 2.827 mV: ``u_charge``, 49.8 um from bank
         1, an inv_16 of the ``u_gate_west`` tree at 5.4 um.
       * VDD 3 (1772.2, 1330.6), 2.706 mV: ``u_parser`` and ``u_ring``, a
         buf_8 of the core tree at 1.9 um. ``u_wave_0`` 221 um away.
       * VSS 1 (1933.4, 2256.7), 2.698 mV: ``u_mbist``, the datapath and
         ``u_row_output``, a buf_8 of the ``u_gate_lanes`` tree at 4.5 um.
         ``u_wave_1`` 363 um away.
       * VSS 2 (1721.8, 1651.9), 2.505 mV: ``u_charge``, ``u_parser`` and
         ``u_fetch``, a buf_16 of the ``u_gate_lanes`` tree at 7.2 um.
       * VSS 3 (1619.5, 1198.3), 2.349 mV: ``u_wave_0``'s logic and the
         datapath.
       * No virus spot lies over a macro. The ring's change sits outside
         the rows; the drops stay within 0.05 mV of run 025's (2.825 and
         2.651 mV).
     - +0.590 (sign-off)
     - +0.057 (sign-off)

Runs 010 and 012 take the IR outputs of ``make power``. Run 013's come from a
sign-off run of the ir check on the virus run of the build of commit 2350f13,
with the feed points of the new pad ring.

Reading of the closed chip's map
--------------------------------

``make ir-record`` on the run 014 build also gives, for each spot, the median
drop of the nodes from 100 to 150 um around it (the ring median) and the
spot's drop less that median (its local excess). The local excess is what the
spot's own neighbourhood, its clock drivers included, adds to the drop that
the grid carries from the pads to that part of the core. Drops in mV at 1.25
times the power of the run.

.. list-table::
   :header-rows: 1

   * - Run, rail, spot
     - Drop
     - Ring median
     - Local excess
     - Clock cells within 100 um; nearest macro
   * - virus VDD 1 (2066.9, 2162.2)
     - 2.704
     - 2.557
     - 0.146
     - 11 buf_8, an inv_8 and a buf_16 of the main and lanes trees,
       ``u_mbist.u_gate`` at 85 um; ``u_wave_1`` 457 um away
   * - virus VDD 2 (1761.6, 2358.3)
     - 2.666
     - 2.505
     - 0.161
     - the spot is a small buffer of the ``u_buffer_gate`` tree; an inv_8 at
       69 um, an inv_16 at 91 um and a buf_16 at 96 um; ``u_wave_1`` 261 um
       away
   * - virus VDD 3 (1704.5, 1988.3)
     - 2.665
     - 2.503
     - 0.162
     - a buf_8 of the ``u_match_gate`` tree at 4 um; the nearest macro 560 um
       away
   * - virus VSS 1 (2047.4, 2226.4)
     - 2.634
     - 2.451
     - 0.182
     - ``u_mbist.u_gate`` at 26 um, a buf_16 and 14 buf_8 or inv_8;
       ``u_wave_1`` 393 um away
   * - virus VSS 2 (2004.0, 2574.2)
     - 2.571
     - 2.400
     - 0.171
     - an inv_16 of the main tree at 2 um, ``u_wave_1.u_read_gate`` at 57 um;
       ``u_wave_1``'s outline 45 um above
   * - virus VSS 3 (1733.3, 2022.3)
     - 2.530
     - 2.351
     - 0.179
     - a buf_8 of the ``u_match_gate`` tree at 2.5 um; the nearest macro 589
       um away
   * - bist VDD 1 (2677.0, 2298.2)
     - 2.046
     - 1.701
     - 0.345
     - two buf_8 of the main tree at 59 and 97 um, the east column's gate at
       100.2 um; bank 6 within 100 um

What the map calls for:

- No hot spot of the virus run lies over a macro. The nearest, VSS 2, is in
  the standard-cell rows 45 um below ``u_wave_1``, and every other spot is at
  least 261 um from a macro's outline.
- At every spot of the virus run, 93 to 95% of the drop is the ring median:
  the broad plateau over the logic between the macro columns that the maps
  show, set by the grid's path from the twelve core pads to the middle of the
  core. The neighbourhood adds 0.15 to 0.18 mV.
- Moving or spreading the inv_16 and the read gate at VSS 2 could remove at
  most that spot's local excess, 0.171 mV. VSS 2 is not the rail's worst
  node, so the rail's worst drop, 2.634 mV at VSS 1, would not change.
- The largest local excess is under BIST, 0.345 mV beside bank 6, a macro
  that BIST drives. No clock gate and no clock buffer larger than size 8 sits
  within 100 um of it, and the spot is 0.66 mV below the virus's worst VDD.

So the map calls for no driver move, and no strap or via array at any spot.
What would lower the worst drop is more top-metal conductance from the pads
to the middle of the core. At 2.70 mV against the 24 mV limit (11%), that
change is not made, and the power grid is the same as in run 010.

Maps
----

Drop on each rail at 1.25 times the virus power, on one scale from 0 to
2.8 mV. Every pixel shows its worst node, the macros are outlined in white,
and the crosses are the hot spots in the order of the table.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - 010
     - .. image:: ir/010_virus_VDD.png
     - .. image:: ir/010_virus_VSS.png
   * - 012
     - .. image:: ir/012_virus_VDD.png
     - .. image:: ir/012_virus_VSS.png
   * - 013
     - .. image:: ir/013_virus_VDD.png
     - .. image:: ir/013_virus_VSS.png
   * - 018
     - .. image:: ir/018_virus_VDD.png
     - .. image:: ir/018_virus_VSS.png

Reading the maps
----------------

The specification expects hot spots where clock gates and large clock buffers
sit over the banks and tables that the virus keeps busy. Under the virus
every macro is active, since each cycle reads one bank, writes another, reads
both tables and uses the ring. The analysis gives each macro one node per
supply pin, so the drop inside an outline is not resolved, and a hot spot over
a macro can only show at its edge. Cells keep about 40 um from every macro
outline, and the nearest large clock buffer of a macro sits 42.6 to 82.0 um
from it in the three builds.

Two of the eighteen hot spots lie at a macro, both on the VSS rail and both
with large clock buffers beside them. Only the second has a clock gate within
100 um:

- In run 010, VSS hot spot 3 (2.314 mV) lies 48.5 um west of bank 6, with
  two buffers near the root of the east bank gate's tree (an inv_8 at 4.3 um
  and an inv_16 at 24.8 um). The gate ``u_banks.u_gate_east`` is 256 um away.
  The spot is 0.08 mV below the rail's worst.
- In run 013, VSS hot spot 2 (2.571 mV) lies 45.4 um below ``u_wave_1``,
  with an inv_16 of the core_clk main tree at 2.0 um and the table's read
  gate ``u_wave_1.u_read_gate`` at 56.7 um. The spot is 0.063 mV below the
  rail's worst. On VDD the
  worst node within 100 um of ``u_wave_1`` reads 2.616 mV, 0.09 mV below the
  rail's worst, but it is no hot spot because worse nodes lie within 150 um.

Run 012 has no hot spot within 260 um of a macro. Every one of its six spots
sits 2.2 to 7.7 um from a buf_16 or inv_16 of a gate's tree, five of them of
``u_gate_lanes``, in the middle of the core.

The worst spots of all three builds lie in the middle of the core, 1.3 to
1.6 mm from the nearest feed point of their net, and not at the macros. In run
013 the BIST controller's gate ``u_mbist.u_gate`` is the only clock gate near
the worst spot of either rail (26.1 um on VSS, 85.1 um on VDD). It is 372 um
from the nearest macro, and the virus run keeps it closed because it runs
with ``test_mode`` low.

Apart from the read gate of ``u_wave_1`` in run 013, no clock gate beside a
macro is near a hot spot. In run 010 no clock gate lies within 100 um of a
macro. In run 012 ``u_gate_west`` lies 44.2 um from bank 2 and the row
output's ``u_buffer_gate`` 44.2 um from ``u_wave_1``. In run 013 every bank's
and table's read gate lies 47 to 63 um from its macro, ``u_gate_east`` 57 um
from bank 6 and ``u_buffer_gate`` 70 um from ``u_wave_1``. The worst node
within 100 um of any macro reads 2.62 mV, 11% of the limit, so no strap was
added.

Bad inputs
----------

``power/ir_hotspots.py`` stops with a FAIL line and exit status 1 when a CSV,
a log or the DEF is missing, empty or cut short, or holds a line that it
cannot read. The worst node of each CSV must also match the worst drop that
the analysis log prints, so a CSV that lost its worst lines fails as well.
Each of these cases failed on copies of the run 012 outputs, and the unchanged
outputs passed.
