Trial netlist placed on the designed floorplan
==============================================

The first synthesis of the full RTL at ``WINDOW_COUNT`` = 32 gave 29,299
standard cells (27,060 without buffers and ties), 7,275 flip-flops, 11 macros
and 61 pads, which is within 3% of the planned 30,000 cells. We therefore
kept 32 windows, the planned value, rather than trying 24 or 40.

The netlist was placed on the floorplan of the specification (die 3,820 um
square, core 3,100.8 x 3,099.6 um, banks in two paired columns, ring above the
south pads, lanes between the waveform tables). The floorplan check passed all
seven targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed utilization (cells, macros)
     - 51.9%
   * - Worst setup slack, slow corner, ideal clocks
     - +1.264 ns
   * - Total negative slack
     - 0
   * - Synthesis, floorplan, global and detailed placement
     - 6 s, 3 s, 13 s, 2 s

The tightest paths were the source-bus outputs (``src_latch``, +1.26 ns)
before any clock latency. Timing-driven placement first kept buffers that
strung the reset net into chains 70 deep, and the reset recovery bound
missed by 0.15 ns; with ``GPL_KEEP_OVERFLOW`` = 0 those buffers go and the
bound is met with 2.15 ns to spare.

Not covered by this run: scan, the clock tree and the early branch, which
come in later runs.
