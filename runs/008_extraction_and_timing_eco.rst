Extraction as sign-off reads it, and a timing ECO after routing
===============================================================

The first routed chip (run 006) showed the north outputs 0.31 ns short of
setup in the flow's final report, while sign-off's own timing of the same
layout found setup met with +0.977 ns. The difference was in the flow's
extraction, not in the layout.

Cause
-----

With the Liberty views loaded, the flow's final extraction put 1.5 to 1.6 pF
behind 3.3 kohm on every net between a port and its pad. The pad and its bond
pad abut, so these nets have no wire of their own, and sign-off gives them no
parasitics. The clock port alone gained 0.92 ns (1.072 ns in the flow against
0.152 ns in sign-off) and every output pad about 0.3 ns. The platform's RC
settings also left every via at 2 mohm instead of the technology LEF's values,
which moved slack by about 10 ps.

On the corrected basis the early branch takes 0.59 ns to the gate-control
registers and up to 1.32 ns to ``src_data[0]``, and the main core_clk tree
2.47 to 2.83 ns, well inside the 3.5 ns limit. Neither the branch nor the pad
order needed a change.

Real misses
-----------

Sign-off found two real faults on the first routed chip:

.. code-block:: text

   FAIL  slack   hold/func/fast_1p32V_m40C: -0.021 ns,
                 u_wave_1.data_q[7] to u_wave_1.u_macro/A_DIN[7]
   FAIL  electrical  slew/shift/slow_1p08V_125C: u_wave_0.u_macro/A_BIST_EN 1.185 ns (at most 1)

The flow repairs hold to 0.1 ns on estimated wires before routing, and after
routing some SRAM inputs ended a few ps from zero. The flow also times only
the functional constraints, which hold ``test_mode`` and ``scan_en`` low, so
nets that switch only in the test modes never got slew or load repair.

Fix
---

``flow/eco_timing.tcl`` runs after detailed routing in the same step
(about 14 s). It extracts as sign-off does (``flow/eco_parasitics.tcl``),
repairs hold to 0.05 ns, frees ``test_mode`` and ``scan_en`` and repairs slew
and load with 20% of each limit in hand, places only new and resized cells,
routes the changed nets again and extracts once more. The routed report and
the insertion check use the same extraction.

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off setup (ns)
     - Sign-off hold (ns)
     - Electrical
     - Flow report setup / hold (ns)
   * - First routed chip, 3,820 um die
     - +0.977
     - -0.026
     - fail (slew 1.133 ns)
     - -0.314 / -0.005
   * - Flow as committed, 3,820 um die
     - +0.959
     - +0.006
     - fail (slew and load)
     - -0.202 / +0.014
   * - With the ECO, 3,820 um die
     - +0.959
     - +0.061
     - pass
     - +1.026 / +0.080
   * - With the ECO, 3,860 um die (commit 9391303)
     - +0.829 (``src_data[0]``)
     - +0.062
     - pass
     - +0.907 / +0.087

Sign-off figures are ``signoff run --only slack,electrical,clocks`` in all
three modes at all three corners; clocks passed in every build. On the last
build the ECO added 148 hold buffers, resized 92 cells and added 32 buffers,
and routing, antennas, placement and the scan chain check still passed.

Not covered: the hand-off timing views still use the flow's extraction, and a
noise warning of the router on the ``test_mode`` net ahead of set and reset
pins was not examined.
