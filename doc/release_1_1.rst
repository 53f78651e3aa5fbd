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

Two board rules come with the gates: release ``host_rst_n`` before the label
idles, since a held host reset keeps the core clocked, and change
``test_mode`` only while ``core_clk`` is stopped or ``core_rst_n`` is low.

Figures
-------

From run 019, ``make signoff`` as one call from a clean clone of commit
5572050, which gave SIGNOFF PASS (29 checks, DRC, LVS and lock included) with
the own checks passing on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - idle run, standard-cell power (typical corner)
     - 4.54 mW
     - 0.719 mW
   * - idle share of the workload
     - 13.6%
     - 2.1%
   * - core_clk insertion delay
     - 3.044 ns
     - 2.767 ns
   * - setup and hold, worst
     - +0.909 / +0.072 ns
     - +0.577 / +0.077 ns
   * - static IR at 1.25 times the virus power
     - 2.704 / 2.634 mV
     - 2.804 / 2.711 mV

Not yet done
------------

Release 1.1 is not declared. ``signoff run --release`` on run 019's build
gave SIGNOFF FAIL on mutants alone: the pin-level bench catches 24 of 30
against the release bar of 26, and the six survivors change only clock-gate
enables and an idle gate's drain, which no pin shows. Parts of the hand-off
notes still describe release 1.0's layout.
