Release 1.1 chip with idle gates: tree, timing and idle power
=============================================================

The RTL of commit 1f2458a puts an idle gate at the root of core_clk and of
host_clk and a gate of its own at the head of the north outputs' early
branch, as the specification's Idle gates section says. The chip was built
from a clean flow folder with ``make final`` (flow of commit 5ec9357), and the
sign-off's power check ran on the ``idle``, ``workload``, ``virus`` and
``bist`` runs of the locked bench, with its ir check on the last two.

Three builds went before it, each a fix of the clock tree:

- The tree builder moved both root gates from beside the pad to their loads
  (the idle gate ended up at (2,253, 1,856) um, in the center), so the
  ungated stretch ran 2 mm across the core. The floorplan hook now locks them
  at the west edge in the first row above the west bank column.
- It then fed the north gate through the delay line that it builds for the
  always-on registers, and the early branch started 1.8 ns late (north
  outputs -1.08 ns). It also fed the idle gate through a ``buf_1`` (0.17 ns).
  After the tree, both gates now go back onto the pad's net.
- With the gates in front, the trunk built with hops of 600 um took the main
  tree to 3.69 ns, over the 3.5 ns limit. The path to the latest leaf showed
  four fanout-one stages in the trunk from the west edge. Hops of 1000 um
  (trial in a copy of the build) gave 3.18 ns with the same slack, and on the
  RTL of 1f2458a 2.77 ns.

Results of the build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 015)
     - Release 1.1 build
   * - idle run, standard cells (typical corner)
     - 4.541 mW
     - 0.719 mW
   * - idle share of the workload's standard-cell power
     - 13.6%
     - 2.1% (0.719 of 33.872 mW)
   * - core_clk insertion (own check, limit 3.5 ns)
     - 3.044 ns
     - 2.767 ns (main tree 2.459 to 2.767)
   * - early branch
     - 0.588 to 1.439 ns
     - 0.926 to 1.706 ns
   * - setup, slow corner (flow's report, extracted)
     - +0.909 ns (sign-off)
     - +0.661 ns, at a north output
   * - hold, fast corner (flow's report)
     - +0.072 ns (sign-off)
     - +0.086 ns
   * - virus run, whole core supply
     - 51.16 mW
     - 53.76 mW (BIST 47.32 mW)
   * - static IR at 1.0 times the virus power (sign-off's ir)
     - 2.163 / 2.107 mV
     - 2.243 mV worst rail
   * - standard cells at synthesis
     - 28,464
     - 28,554
   * - router markers
     - 0
     - 0

The idle breakdown (``make idle-breakdown``) leaves 0.270 mW in the 28 cells
of core_clk between the pad and the two gates, which is mostly the always-on
registers' delay line, 0.125 mW in the host_clk tree, 0.087 mW in the
scheduler's frame period counter, 0.073 mW in the ring's write-pointer
synchronizer, 0.051 mW in the host link's pad registers and synchronizers, and
0.037 mW in repair and tie cells. Every register behind the idle gates and
every tree cell below them draws nothing in the idle stretch. The always-on
registers' delay line is what the tree builder needs to balance them with the
gated leaves as one skew group (DR-23), so it stays.

The router's noise warning on ``test_mode`` was read on this build. It comes
from the repair after global routing (RSZ-9971): "Switching neighbours could
flip 1 net(s) ahead of set or reset pins: _00768_ may move by 0.69 of the
supply". ``_00768_`` is the net from the ``test_mode`` pad's inner pin, 805 um
long, to a ``buf_1`` that the repair put in for load. The tree step gives the
same warning for five nets of the core reset's tree behind
``u_core_reset.u_bypass``, the longest 318 um. ``test_mode`` selects the pad's
reset over the synchronized one in ``reset_sync``, reaches the macros'
BIST_EN and now the BIST controller's history and the idle gate's enable. A
glitch on it is harmless while the core runs out of reset (both reset inputs
of the multiplexer are high) and while it is held in reset (both low), but in
the two cycles of a release it could release part of the core one cycle
early, and during a functional write it could switch a macro to its BIST
port. The warning is an estimate of the repair and no sign-off check judges
crosstalk, so the reading is recorded and the cure the tool names (a stronger
driver or a buffer at the pad, or space beside the wire) is not yet made.

Not run on this build: the whole sign-off, the own checks other than the
insertion check, and the power of the other eight bench runs.
