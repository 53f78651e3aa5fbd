Surviving mutants
=================

The sign-off draws 30 mutants over all modules and 20 more in the control
logic, each one bit of one operator, condition, constant or register inverted
or stuck, or a lost reset, and runs the benches on each. This page lists every
mutant of that draw that the pin-level bench does not catch, the test that
answers it, and, where no test at the pins can, the reason.

Two benches count:

- The pin-level bench (``tb/tcon_tb.sv`` as design.json names it), written
  from the interface specification. It drives and reads only the chip's pins.
  It alone counts at a release.
- The probe bench: the same bench built with ``CHIP_PROBES`` and
  ``tb/chip_probes.sv``, whose probes are bound into the kit's clock-gate cell
  and into the SRAM macros. It checks each clock gate against its unit's work
  (open in reset, closed while its unit idles, running through every frame,
  only the BIST controller's and the output-register gates in BIST), the
  macros that each BIST step enables and their order, and that the ring's
  write address moves by one word a write and restarts only at a power-on
  reset. The sign-off runs it as an extra bench on six tests (workload, idle,
  bist, host_reset, core_reset, loads); it counts for coverage and mutants,
  not at a release.

The draw is the same in runs 014 and 015, since the RTL has not changed since
the freeze at 6007640.

Results
-------

By the pin-level bench alone, 26 of 30 mutants over all modules and 18 of 20
in the control logic are caught; with the probe bench, 30 of 30 and 19 of 20.
The bars are 26 of 30 and 14 of 20 at least. The figures of the
pin-level bench alone come from the sign-off's notes. Run 014 caught 26 of 30
and 17 of 20 before the scan-start test was added.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Pin-level bench
     - Probe bench
     - At the pins
   * - 0: the match clock gate's enable stuck at 1 (``clock_gate.sv``, in
       ``u_pipeline.u_match_gate``)
     - survives
     - caught in the bist run: the match gate runs in test mode
     - Argued equivalent: the gate only runs more often. Every register on the
       match clock that steers an output loads only under its own enable or
       valid flag, so the extra edges load nothing that an output uses. It
       costs power only.
   * - 14: the reset term ``!rst_n`` of the match gate's enable stuck at 0
       (``pixel_pipeline.sv``)
     - survives
     - caught in the workload run: the match gate is closed during the core
       reset
     - Argued equivalent: the registers that steer outputs on the match clock
       have asynchronous resets and take their values without a clock edge.
       Those without a reset (the staged window slots and the data stages of
       the match pipeline) are read only once a valid flag with a reset marks
       them written.
   * - 19: ``core_rst_n`` inverted in the ring clear ``core_rst_n |
       host_rst_n`` (``tcon_core.sv``)
     - survives
     - caught in the host_reset run: a host reset alone sets the ring's write
       address back to 0 (write 1,206 at address 0, expected 182)
     - No test at the pins found. The mutant clears both ring pointers at a
       host reset alone, and keeps them at a power-on reset. In both cases the
       flush that follows the reset discards every word in the ring, and both
       pointers move together, so the words that the link delivers after it
       come out in the same order.
   * - 21: the scheduler's ``match_clock_enable`` stuck at 1
       (``frame_scheduler.sv``)
     - survives
     - caught in the bist run: the match gate runs in test mode
     - Argued equivalent, as for mutant 0: power only.
   * - 92: ``issue`` stuck at 1 in the BIST bank issue ``issue && step !=
       STEP_TABLES`` (``mbist.sv``)
     - survives
     - caught in the bist run: banks 0, 2, 4 and 6 take BIST enables before
       the BIST run starts
     - No test at the pins found. The banks take their BIST pins only in test
       mode (their BIST_EN is ``test_mode``), where no frame runs. Accesses
       before the run are overwritten by March C-'s first element, which
       writes every word before any read. In the tables step the odd banks
       also take that step's March C- accesses. With fault-free banks, bist_done,
       bist_fail and the 46,087 cycles are unchanged. The interface says that
       BIST leaves the macros' contents lost, so nothing reads them after it.
   * - 100: the host-up synchronizer's output ``q`` in the parser without
       reset (``sync_2ff.sv``, ``u_parser.u_host_up_sync``)
     - survives
     - survives
     - Argued equivalent. Its reset is the ring clear, which needs both reset
       pads low, so the parser, its only reader, is held in reset at the same
       time. The interface asks for both pads low for at least two cycles of
       each clock. At the first core_clk edge inside that stretch, ``q``
       takes the first stage's reset value, long before the parser leaves
       reset.
   * - 109: ``!scan_busy`` inverted in the scheduler's ``scan_for_load``
       term (``frame_scheduler.sv``)
     - caught in the loads run
     - caught in the loads run
     - This mutant showed a gap in the interface specification. A window that
       arrives during the table scan after a load waits in the parser, and the
       mutant stages it early. The interface now says that such a window
       waits, with every packet behind it, and that a host reset during the
       scan abandons it. The loads run sends a fill window right behind a load
       and resets the host 300 cycles later. It expects no frame, and the
       mutant starts one.

The arguments above are made from the RTL's code; none of them is a formal
proof. The sign-off's own analysis did not prove any of these mutants
equivalent, so it counts them as survivors.

Mutant 23, ``u_mbist.table_data`` without a reset, is set aside by the
sign-off's rule for reads that no output uses.
