Hand-off views of run 026's layout
==================================

The hand-off views and notes described run 025's layout (commit 65952af),
whose core ring breaks the kit's TM2.bR in two places, while run 026 (commit
b0b9ab4) signed off the chip with the ring's lines 5 um apart. This run
builds the views from run 026's layout and checks that they are that layout.
No RTL, constraint or layout script changed, and no sign-off ran.

``make handoff`` and then ``make hop-timing`` ran in a clean clone of commit
2a887e8, which differs from b0b9ab4 only in the README, the run records, the
recorded figures and the layout picture, with its build in a folder of its
own, from 04:08 UTC: 15 minutes for ``make handoff`` (the flow from
synthesis to the sealed, filled GDS, then the views) and 26 s for the hop
timing. Nothing else ran beside it.

The views are run 026's layout
------------------------------

.. list-table::
   :header-rows: 1

   * - File
     - Against run 026's build
   * - routed DEF (``final/onitsha_tcon.def``)
     - equal byte for byte, sha256 6af33fa4d422...
   * - routed netlist (``onitsha_tcon.v``)
     - equal byte for byte to run 026's ``6_final.v``, sha256 ead48d69c2ed...
   * - scan chain order (``onitsha_tcon.scan_chains.txt``)
     - equal byte for byte; chains of 1,977, 1,976, 1,976 and 1,976 flops;
       in chain 0 the host link's ``data_pad[0]`` at position 109 is the
       last flop before the lockup latch, as the hop timing's paths show
   * - sealed, filled GDS (``onitsha_tcon.gds``)
     - ``strmcmp`` finds no difference between the layouts (exit status
       0); the files first differ at byte 18, inside the library's dates.
       Against another layout (the seal ring's GDS) ``strmcmp`` exits
       with 1.

``make check-wide-space FINAL_GDS=build/onitsha_tcon/handoff/onitsha_tcon.gds``
on the GDS among the views:

.. code-block:: text

   PASS check-wide-space: no place of TM2.bR on layer 134/0 (356 wide parts among 380 merged shapes)

Hop timing
----------

``make hop-timing`` on the same build, scan chain 0's lockup-latch hop in
shift mode, slack in ns:

.. code-block:: text

   HOP fast_1p32V_m40C setup into   23.415 ns  ... data_pad[0]$_DFF_P_/Q -> scan_lockup_0/D
   HOP fast_1p32V_m40C setup out    23.443 ns  scan_lockup_0/Q -> ... g_bank[0].u_bank.read_data[14]$_DFF_P_/SCD
   HOP fast_1p32V_m40C hold  into    0.256 ns
   HOP fast_1p32V_m40C hold  out    24.691 ns
   HOP slow_1p08V_125C setup into   23.281 ns
   HOP slow_1p08V_125C setup out    23.217 ns
   HOP slow_1p08V_125C hold  into    0.754 ns
   HOP slow_1p08V_125C hold  out    24.496 ns
   HOP typ_1p20V_25C setup into     23.379 ns
   HOP typ_1p20V_25C setup out      23.350 ns
   HOP typ_1p20V_25C hold  into      0.430 ns
   HOP typ_1p20V_25C hold  out      24.639 ns

The worst are +23.217 ns setup (slow corner, out of the latch) and +0.256 ns
hold (fast corner, into the latch), against +23.201 and +0.257 ns on run
025's layout.

Figures of the hand-off notes
-----------------------------

Each figure of the hand-off notes that named run 025 now comes from run 026
or from this build:

- Standard cells at synthesis, 31,107, and the 6 of 26,922 compare points
  settled by random cycles: run 026's sign-off report (size and rtl).
- Power of each bench run and the IR at 1.25 times the virus and BIST power:
  run 026's own power report. ``bist_cycles`` 46,087 on the RTL and on both
  netlists: run 026's bench and gatesim logs.
- Mutants, 23 of 30 and 16 of 20 at the pins: run 026's sign-off notes; the
  draw is the same as run 025's.
- The drop at the two idle gates of ``core_clk`` and the root buffer beside
  the clock pad, read from run 026's virus and BIST voltage files
  (``VDD.voltage.csv``, ``VSS.voltage.csv``) at those instances and at the
  worst node within 100 um of each, at 1.25 times the power: at most 1.281
  mV on VDD and 1.353 mV on VSS under the virus, 1.246 and 1.284 mV under
  BIST. At the host clock's idle gate, beside the ring macro, the worst node
  within 100 um reads 1.800 and 1.708 mV under the virus.
- The largest local excess of a virus hot spot, 0.543 mV at VDD spot 2
  (1194.2, 1670.8): ``make ir-record`` on run 026's build, whose hot spots
  the IR record's row for run 026 lists.
- The pad table: ``flow/pad_table.py`` on this build's routed DEF gives the
  table of the notes unchanged.

Notes
-----

- Each corner's Liberty view is written in a session of its own. Each
  view's log says that path exceptions given with ``-to`` or ``-through``
  are left out of the model; in the functional constraints these are the
  bounds between the two clocks and those on ``bist_done`` and
  ``bist_fail``. The hand-off notes say so.
- ``signoff run --release`` was not run.
