Forty windows, BIST clocks at their cause and the new outline
=============================================================

Four findings on the chip of run 012 re-opened the RTL freeze once (DR-16 to
DR-19 in :doc:`../doc/design_review`). Each was fixed at its cause, the RTL
was frozen again at commit 6007640, and the die was derived anew from that
RTL's routed chip. Three builds decided the steps.

- Build m8 (commits 3375771 and 9c5e7b8 on the 3,860 um die):
  ``WINDOW_COUNT`` is 40, and BIST opens only the output-register gates of
  the macros under test, on its own request, while the functional gates no
  longer take ``test_mode``.
- Build m9 (commit 6007640, the RTL freeze): the newest select in groups of
  eight slots. It was the worst internal path of m8 at placement, a ripple
  through all 40 hit bits into the select fields.
- Build m10 (commit 2350f13): the 3,880 um outline from 52% utilization of
  m9's routed cells, and the new core supply feed points.

Window count and the match path
-------------------------------

The worst internal path of m8 at placement was the newest select, from
``hit_q[37]`` through 33 gates into ``width_less_one[6]``.

.. code-block:: text

   Startpoint: u_core.u_pipeline.u_windows.hit_q[37]$_DFF_PN0_
   Endpoint: u_core.u_pipeline.u_windows.width_less_one[6]$_DFF_P_
      2    0.01    0.27    0.33    0.68 ^ _23325_/Y (sg13g2_nor4_1)
      ...
                                  0.68   slack (MET)

In m9 the same endpoints left the list of worst paths, and the worst internal
path at placement is the BIST compare, from ``check_value[2]`` into
``bank_mismatch[1]``, at +1.14 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 (32 windows)
     - m8
     - m9 (freeze)
     - m10 (new outline)
   * - Standard cells at synthesis
     - 26,318
     - 28,561
     - 28,464
     - 28,464
   * - Flip-flops
     - 7,256
     - 7,897
     - 7,897
     - 7,897
   * - Setup at placement, internal paths
     - not recorded
     - +0.68 ns
     - +1.14 ns
     - not recorded
   * - Routed setup, slow corner (flow view)
     - +1.005 ns
     - +0.992 ns
     - +1.002 ns
     - +0.984 ns
   * - Routed hold, fast corner (flow view)
     - +0.090 ns
     - +0.060 ns
     - +0.087 ns
     - +0.089 ns
   * - Routed standard cells, no fillers
     - 744,134 um2
     - 808,036 um2
     - 803,964 um2
     - 801,676 um2
   * - Utilization of the core
     - 52.1%
     - 52.7%
     - 52.7%
     - 51.9%
   * - core_clk main tree, slow corner
     - 2.355 to 2.610 ns
     - 2.567 to 2.858 ns
     - 2.428 to 2.741 ns
     - 2.716 to 3.044 ns

The outline follows from m9 as the specification's floorplan section derives
it: 0.804 mm2 of routed cells and 4.384 mm2 of macros at 52% need a core of
9.977 mm2, a 3,159 um square, and 360 um a side of pad ring give 3,879 um,
rounded up to 3,880 um. The core is 3,159.84 x 3,160.08 um at (360, 359.1),
836 rows. The die area, 15,054,400 um2, lies inside the locked goal of 3,855
to 3,900 um a side.

m10 routed with 2 tracks of global-route overflow on 2 gcell edges of Metal3
and no detailed-route marker. The sign-off's timing, electrical, clock,
constraint, grid, IR, power, routing, antenna, macro, placement and size
checks passed on m10, with setup +0.909 ns (``src_data[2]``, the board
output) and hold +0.072 ns (register into ``u_wave_1.u_macro``).

BIST power
----------

In run 012 every functional gate took ``test_mode``, so the pixel pipeline,
match stages and row buffer were clocked through the whole BIST run. The BIST
controller needs only the output registers at the macros, and only at the
edge that takes each read word. The table gives the power of the ``bist`` run
at the typical corner, in mW, from sign-off's power check on each build.

.. list-table::
   :header-rows: 1

   * - Build
     - Total
     - Macros
     - Standard cells
     - Clock
     - Sequential
   * - run 012 (main7)
     - 69.79
     - 36.15
     - 33.61
     - 10.69
     - 21.30
   * - m8
     - 47.51
     - 36.01
     - 11.46
     - 4.18
     - 6.03
   * - m10
     - 47.27
     - 36.01
     - 11.22
     - 4.02
     - 6.01

The virus run of m10, with the new bench, draws 53.13 mW, 51.16 mW of it from
the core supply, against 47.23 mW for BIST. The ``images`` run of m10 draws
47.53 mW from the core supply, and 36.12 mW of that in standard cells, more
than the virus's 33.74 mW. The virus leads through its macro power (17.42
against 11.41 mW). The power of every bench run is measured in the closing
run 014.

Host link in the virus run
--------------------------

The virus now queues six sets of 40 overlapping windows at once, so a byte is
offered at every ``host_clk`` edge. Over its power window the link took 2,845
bytes in 17,906 ``host_clk`` cycles, a duty of 15.9%. The ring frees an image
window's words only when its frame ends, so each set and the image words of
the active set must fit in the ring together, and the link takes one set in a
burst at each frame start and then waits on ``host_ready``.

Shift clocks
------------

With both shift clocks on one waveform, ``make hop-timing`` on m10 gives the
hop through ``scan_lockup_0``:

.. code-block:: text

   HOP slow_1p08V_125C setup out    23.532 ns  scan_lockup_0/Q -> u_core.u_pipeline.u_datapath.u_wave_0.data_q[20]$_DFF_P_/SCD
   HOP slow_1p08V_125C hold  out    24.223 ns  scan_lockup_0/Q -> u_core.u_pipeline.u_datapath.u_wave_0.data_q[20]$_DFF_P_/SCD
   HOP fast_1p32V_m40C setup out    23.579 ns
   HOP fast_1p32V_m40C hold  out    24.569 ns
   HOP fast_1p32V_m40C hold  into    0.157 ns  u_core.u_ring.g_free_sync[8].u_sync.q$_DFF_PN0_/Q -> scan_lockup_0/D

What was not run
----------------

On m10 the sign-off's gatesim (24 of 24), equiv and rtl checks passed as
well. DRC and LVS were not run on m8 to m10, and only the ``virus``, ``bist``
and ``images`` runs were measured for power. These are judged on the closing
build (run 014). The IR drop of the ``images`` run, whose standard cells draw
the most, is not analysed.
