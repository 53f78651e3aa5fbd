Release 1.1
===========

Release 1.1 of onitsha-tcon lowers the chip's idle power. The function, the
pins, the outline and every other target of release 1.0 are unchanged.

What changed
------------

An idle gate sits at the root of each clock tree: ``u_core_idle`` at the west
edge beside the core_clk pad, driving the core tree through its root buffer,
and ``u_host_idle`` at the root of the host_clk tree. The north output
registers keep their early branch, behind a gate of their own beside the core
gate. Only a small always-on set stays on the free clocks: the reset and
pointer synchronizers, the handshake synchronizers, the host link's pad
registers, the frame period counter and the gates' drain counters. A gate
opens in the cycle in which its side has work and closes once the parser,
scheduler and row output (or the host link) have been at rest for the drain
time, so the chip behaves cycle for cycle as before and a host word is taken
with the same latency whether the chip idles or runs. The specification's
Idle gates section gives the rules, and the review table the findings DR-21
to DR-30.

Release 1.1 also mends the staged window set after a host reset alone. The
fill windows that stay staged close up, so new windows fill the set up to 40
for the next frame, and a keep window sent after the reset masks a kept fill
in the same frame. Before, the dropped image windows' slots stayed counted
until the next frame.

Two board rules come with the gates: release ``host_rst_n`` before the label
idles, since a held host reset keeps the core clocked, and change
``test_mode`` only while ``core_clk`` is stopped or ``core_rst_n`` is low.

Figures
-------

From run 026, ``make signoff`` as one call from a clean clone of commit
b0b9ab4 (the window table's close-up, a buffer near the ``test_mode`` pad,
an antenna diode at bank 4, and the core ring's two TopMetal2 lines 14 um
wide and 5 um apart, as the kit's rule TM2.bR asks), which gave SIGNOFF
PASS (29 checks, DRC, LVS and lock included) with the own checks passing on
the same build. This is the layout of the hand-off views. Run 025 (commit
65952af) signed off the same RTL with the ring's lines 3 um apart, run 023
(commit 4f47a79) the chip before the close-up, and run 019 (commit 5572050)
was the first sign-off of the 1.1 chip, before the pad buffer and the
diode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 015)
     - 1.1 (run 019)
     - 1.1 (run 023)
     - 1.1 (run 025)
     - 1.1 (run 026)
   * - idle run, standard-cell power (typical corner)
     - 4.54 mW
     - 0.719 mW
     - 0.721 mW
     - 0.731 mW
     - 0.734 mW
   * - idle share of the workload
     - 13.6%
     - 2.1%
     - 2.1%
     - 2.1%
     - 2.1%
   * - core_clk insertion delay
     - 3.044 ns
     - 2.767 ns
     - 2.978 ns
     - 3.188 ns
     - 3.065 ns
   * - setup and hold, worst (sign-off)
     - +0.909 / +0.072 ns
     - +0.577 / +0.077 ns
     - +0.559 / +0.076 ns
     - +0.582 / +0.052 ns
     - +0.590 / +0.057 ns
   * - static IR at 1.25 times the virus power
     - 2.704 / 2.634 mV
     - 2.804 / 2.711 mV
     - 2.865 / 2.702 mV
     - 2.825 / 2.651 mV
     - 2.848 / 2.698 mV

Not yet done
------------

Release 1.1 is not declared. ``signoff run --release`` gave SIGNOFF FAIL
on mutants alone on the builds of runs 019 and 022, and again on run 023's
build (run 024, where DRC, LVS and the record pass). On the build of the
mended RTL it fails the same way (run 025): the pin-level bench catches 23
of 30 against the release bar of 26, and every other check passes. Run
026's draw is the same, and its pin-level bench catches 23 of 30 as well;
the release run was not run on run 026's build. The survivors are listed in
:doc:`mutants`. The locked bench cannot change within this release.
