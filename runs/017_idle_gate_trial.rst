Trial tree with the idle gate on the release 1.0 placement
==========================================================

Before the RTL was frozen again we built the core_clk tree with the idle gate
in place on the placed design of release 1.0 (commit 34a7c35, its
``3_place.odb``). ``flow/idle_gate_trial.tcl`` puts an ``sg13g2_slgcp_1``
with its enable tied high at the west edge of the core, in the first free row
above the west bank column next to the clock pad, moves every core_clk sink
behind it except the 54 always-on registers of the specification, and then
the stock flow runs from the clock tree to the final layout with the
project's settings. In variant 1 the north output registers keep their early
branch on the pad's net. In variant 2 the branch hangs from a gate of its own
beside the idle gate. Each variant took about 70 s from placement to the
final layout and gave the same figures twice. Sign-off was not run on these
layouts.

Figures (slow corner with the constraints' 5% derate, extracted parasitics;
the insertion check is ``make check-insertion``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Variant 1
     - Variant 2, north gate
   * - core_clk insertion delay (limit 3.5 ns)
     - 3.044
     - 3.452
     - 3.373
   * - always-on leaves (ns)
     - 2.805 to 2.893
     - 3.269 to 3.399
     - 3.178 to 3.317
   * - gated leaves (ns)
     - 2.716 to 3.044
     - 3.063 to 3.452
     - 2.985 to 3.373
   * - worst always-on to gated difference, slow / fast (ns)
     - 0.239 / 0.088
     - 0.335 / 0.153
     - 0.332 / 0.156
   * - early branch latency (ns)
     - 0.588 to 1.439
     - 0.590 to 1.444
     - 0.944 to 1.734
   * - worst setup of the north outputs (ns)
     - 0.984
     - 0.980
     - 0.639
   * - removal / hold, always-on to gated, fast (ns)
     - 0.277 / 0.128
     - 0.228 / 0.194
     - 0.221 / 0.216

The gate sits at (366.0, 3415.2) um with the tree's ``buf_16`` root buffer at
(376.1, 3415.2) um, 190 um north of the pad's inner pin, because bank 3's
macro fills the west edge beside the pad. The tree builder balanced the
always-on leaves with the gated ones as one skew group by itself: it gave the
always-on registers a delay line of 36 small buffers, about 20 stages deep,
below the three inverters that they share with the gate's feed. Their
latencies fall inside the gated range, and the worst difference is no larger
than the gated tree's own spread (0.389 ns). The builder warns that two
registers' paths now differ by 35 cells, against 21 before.

Both stages of the gate cost 0.33 to 0.41 ns of insertion, close to the
review's estimate (DR-22). Variant 2 is the better tree: the pad's net drives
the small clock pin of the north gate in place of the branch's first
``buf_16``, so every other leaf arrives 80 ps earlier. Its cost is 0.34 ns of
setup slack on the north outputs, which leaves 0.64 ns. We took variant 2:
gate and root buffer by the west edge next to the pad, the north outputs on a
gate of their own, and one skew group for each clock.

Reproduce: in a work tree of 34a7c35 built to placement, the trial script's
``root`` step on ``3_place.odb``, the flow's ``cts`` and ``finish`` targets
(variant 2 with the script's ``north`` step as the hook after the tree), then
``make check-insertion`` and the script's ``report`` step at each corner.
