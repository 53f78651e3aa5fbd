First routed, sealed and filled chip
====================================

The whole flow ran from synthesis to the merged GDS with seal ring and
density fill at commit 9ce1916 (``make gds``, four threads, six for detailed
routing), in 15 minutes, 9 of them in the fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after routing (no fillers)
     - 36,502, 732,974 um2
   * - Utilization of the core with the macros
     - 53.2%
   * - Global routing overflow
     - none
   * - Router violations after detailed routing
     - 0
   * - Antenna violations (after one repair round, 4 before)
     - 0
   * - core_clk main tree, slow corner, extracted
     - 3.195 to 3.468 ns for 7,140 register pins
   * - host_clk tree
     - 2.002 to 2.158 ns for 108 register pins
   * - Early branch of the north outputs
     - 1.552 to 2.292 ns (2.972 ns to the falling-edge src_clk register)
   * - Worst setup, slow corner
     - -0.314 ns, TNS -1.885 ns, all on north outputs
   * - Worst hold, fast corner
     - -0.005 ns

.. code-block:: text

   North outputs (ns)    setup slow   hold fast
   gate_enable               -0.283       1.947
   src_data[0]               -0.314       2.212
   src_data[3]               -0.244       2.203

The estimate after the tree had the branch at 0.77 to 1.85 ns and every north
output passing; extraction added 0.4 to 0.8 ns to the branch, which runs as a
chain of buffers along the north edge. The gate controls need the branch
under about 1.5 ns and the source bus under about 2.0 ns (budget in the
specification's clocking section), so the branch must be shortened. The
sign-off macros check first stopped on the pads, which had no views in the
configuration, and on a branch net that had the name of its buffer. Both were
fixed (commit 3bc3ade) and the macros check passes 27 of 27 items.

Not run on this layout: the full sign-off (timing in all modes, DRC, LVS,
power, IR).
