Equivalence of the synthesized netlist with the RTL
===================================================

The synthesized netlist of commit 6557e2d was proved equal to the RTL with
``tools/equiv.sh`` (reference written from the RTL, registers free, both
resets asserted for three cycles, no glitch rule since there are two clocks).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Synthesized netlist, without naming the reset
     - no answer (exit 2): no relation between registers found
     - 7 min
   * - Synthesized netlist, both resets named
     - equivalent (exit 0), certificate accepted
     - 20 s
   * - The same netlist with one AND gate changed into an OR
     - not proved (exit 2 after the 1,536 s search budget), script fails
     - 26 min

Naming the reset made the proof fast, because registers start from their
reset values instead of from any state. The failing case shows the script
fails on a wrong netlist, though only after the search budget; a netlist
difference is not always reported as a counterexample.

The reference holds two kinds of undefined values (an unreachable default
of a multiplexer in the scheduler and parser, and an index that the clamp
keeps in range in the charge table). They are kept free, so the netlist must
agree whatever they hold.
