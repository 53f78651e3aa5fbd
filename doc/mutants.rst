Surviving mutants
=================

The sign-off draws 30 mutants over all modules and 20 more in the control
logic, each one bit of one operator, condition, constant or register inverted
or stuck, or a lost reset, and runs the benches on each. This page lists every
mutant of that draw that the pin-level bench does not catch, the test that
answers it, and, where no test at the pins can, the reason.

Four benches count:

- The pin-level bench (``tb/tcon_tb.sv`` as design.json names it), written
  from the interface specification. It drives and reads only the chip's pins.
  It alone counts at a release.
- The probe bench: the same bench built with ``CHIP_PROBES`` and
  ``tb/chip_probes.sv``, whose probes are bound into the kit's clock-gate cell
  and into the SRAM macros. It checks each clock gate against its unit's work
  (open in reset, closed while its unit idles, running through every frame,
  only the BIST controller's and the output-register gates in BIST), the idle
  gates (closed over the idle stretch, open wherever a unit beneath them works
  and in every BIST run), the macros that each BIST step enables and their
  order, and that the ring's write address moves by one word a write and
  restarts only at a power-on reset. The sign-off runs it as an extra bench
  on six tests (workload, idle, bist, host_reset, core_reset, loads).
- The idle gates' bench (``tb/idle_tb.sv``), with probes in the same places:
  resets while the chip idles, a host reset released 85,000 cycles after the
  core's, first bytes after ``host_ready`` rises, packets around the core
  gate's close with their wake latency, BIST from idle, and a host reset
  held for 30,000 cycles while the chip idles (DR-29), on seven tests.
- The window bench (``tb/window_tb.sv``), at the pins: staged windows across
  a host flush, the room that the flush gives back and a keep window sent
  after it that masks a kept fill, a register write held back behind a
  window that waits for room in the staged set, and the ring's room after an
  image window's frame when no frame follows it, on four tests
  (flush_refill, flush_mask, queued_register, image_room).

The three extra benches count for coverage and mutants, not at a release.

Results
-------

The window table's close-up after a flush (87940e5) brought new code, so the
draw differs from release 1.1's first draw. By the pin-level bench alone, 23
of 30 mutants over all modules and 16 of 20 in the control logic are caught;
with the three extra benches, 29 of 30 and 18 of 20 (runs 025 and 026). The
bars are 26 of 30 and 14 of 20 at least, so at a release the pin-level bench
misses the first bar by three. The locked bench cannot change within release 1.1.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Pin-level bench
     - Extra benches
     - At the pins
   * - 0: the match clock gate's enable stuck at 1 (``clock_gate.sv``, in
       ``u_pipeline.u_match_gate``)
     - survives
     - probe bench, bist run: the match gate runs in test mode
     - Argued equivalent: the gate only runs more often, and every register
       on the match clock that steers an output loads only under its own
       enable or valid flag. Power only.
   * - 14: bit 0 of the host idle gate's drain count stuck at 0 in its
       decrement (``idle_control.sv``, ``u_host_idle``)
     - survives
     - probe bench, idle run: the host idle gate runs through the idle
       stretch
     - Argued equivalent: the count then never reaches 0, so the host gate
       never closes, and a gate that stays open clocks registers that hold
       their values. Power only.
   * - 15: the close-up term ``staged_packing`` of the match gate's enable
       stuck at 0 (``pixel_pipeline.sv``)
     - survives
     - survives
     - Within the interface: a window offered after a flush opens the match
       gate itself, so the close-up runs from the offer instead of from the
       flush, and the window still waits at most 80 cycles. The unit bench
       of ``pixel_pipeline``, which the sign-off does not run, catches it
       with a flush while the frame waits for its period and nothing is
       offered.
   * - 20: the core idle gate's rest terms stuck at 1 in ``core_active``
       (``tcon_core.sv``)
     - survives
     - probe bench, idle run: the core idle gate runs through the idle
       stretch
     - Argued equivalent: the core gate never closes, which is release 1.0's
       clocking. Power only.
   * - 21: bit 5 of a moved window's ``row0`` stuck at 1 in the close-up
       (``window_table.sv``, slot 19)
     - survives
     - window bench, flush_refill run: kept fills land on the wrong row
     - A real fault. In the pin-level bench's host reset the dropped image
       window lies above the kept fill, so no window moves.
   * - 24: the scheduler's ``match_clock_enable`` stuck at 1
       (``frame_scheduler.sv``)
     - survives
     - probe bench, bist run: the match gate runs in test mode
     - Argued equivalent, as for mutant 0.
   * - 25: bit 3 of a moved window's ``row0`` stuck at 0 in the close-up
       (``window_table.sv``)
     - survives
     - window bench, flush_refill run: kept fills land on the wrong row
     - A real fault, missed for the reason given for mutant 21.
   * - 91: ``issue`` stuck at 1 in the BIST bank issue ``issue && step !=
       STEP_TABLES`` (``mbist.sv``)
     - survives
     - probe bench, bist run: banks 0, 2, 4 and 6 take BIST enables before
       the BIST run starts
     - No test at the pins found: accesses before the run are overwritten by
       March C-'s first element.
   * - 99: the host-up synchronizer's output ``q`` in the parser without
       reset (``sync_2ff.sv``, ``u_parser.u_host_up_sync``)
     - survives
     - survives
     - Argued equivalent: its reset is the ring clear, which holds the parser
       in reset at the same time.
   * - 103: the term ``!core_up_host`` stuck at 0 in the host link's rest
       term (``host_link.sv``)
     - survives
     - idle gates' bench, core_reset_idle run: ``host_ready`` does not fall
       within three host cycles of a core reset while the link idles
     - A real fault that the pin-level bench misses because its core resets
       come while the link carries traffic, so the host gate is open anyway.
   * - 107: ``odd_phase`` inverted in the close-up's move condition
       (``window_table.sv``)
     - survives
     - survives
     - Argued equivalent within the interface: the close-up starts on the
       odd slots instead of the even and ends with the same windows in the
       same order, within the same 80 cycles. The unit bench of
       ``pixel_pipeline`` does not catch it either.

The arguments above are made from the RTL's code; none of them is a formal
proof. The sign-off's own analysis did not prove any of these mutants
equivalent, so it counts them as survivors.

Faults outside the draw
-----------------------

Two one-line faults outside the sign-off's draw, each seen at the chip's
pins, are caught by the window bench's queued_register and image_room tests.
``make fault-bench FAULT=NAME TEST=TEST`` (``tools/fault_bench.sh``) writes
the fault into a copy of the RTL (``tb/mutants/apply_mutant.py``) and runs
that test on it. The target passes when the test fails on the copy, and with
``FAULT=none`` when the test passes on the unchanged RTL; a run without the
bench's verdict line fails either way.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test that catches it
     - What the pins show
   * - ``register_select``: the register address of the parser loads in
       every cycle except at a register write's header (the condition of
       ``register_select``'s load inverted, ``command_parser.sv``)
     - window bench, queued_register: ``frame F+2 started 70000 cycles after
       F+1, but the frame_period write behind the waiting fill gives
       100000``; the bench's tracker also reports the interval
     - Words that arrive one at a time are read some cycles apart, and the
       parser's read data still holds the header when the value word comes,
       so the address loads right. A register write that waits in the ring
       behind a window held back by the full staged set is read with its
       header and value in consecutive cycles; the address then comes from
       the word read before the header (the waiting window's rectangle
       word), and the write is lost.
   * - ``image_retire``: the active set's image flag is not cleared when the
       set retires (``window_table.sv``)
     - window bench, image_room: ``the ring took 500 of 576 nop words within
       20000 cycles after the image window's frame``, then ``host_ready did
       not rise within 100 host cycles after the host reset``
     - The flag holds the ring's free pointer at the image window's first
       word until the next frame starts, and each frame's start clears it.
       When the image window's frame is the last one (every nibble keep, so
       no pixel starts a transition), the ring never gets its room back:
       ``host_ready`` stays low once 504 words are counted in use, and a
       host reset's flush never ends.

On the unchanged RTL both tests pass, and neither test catches the other
fault. The runs are in run 026.

Equivalence attempts
--------------------

``make mutant-equiv MUTANT=N`` (``tools/mutant_equiv.sh``) writes mutant N
of the draw above into a copy of the RTL (``tb/mutants/apply_mutant.py``,
mutants 0, 6, 14, 15, 20, 24 and 107), synthesizes it and compares it with
the unchanged RTL from reset, registers free, SRAMs and pads compared at
their pins. It has not been run on the mended RTL. Run 023 records what it
gave on the RTL before the mend, where mutants 0, 14 and 20 were the same
edits and mutant 24 was numbered 22: the unmutated RTL passed in under a
minute, and every survivor, as well as mutant 6, which the pin-level bench
catches, ended with no answer after the 30-minute budget. So the comparison
neither proves the survivors equal to the chip nor tells them apart from a
real fault, and the argued equivalences above stay arguments. The script
fails on every run that is not a proof.

The sign-off's proof with a longer limit
----------------------------------------

The sign-off replaces a mutant that its own proof shows to change no output
(from a start of zeros, with latches and instances cut out), and takes one
still undecided after its limit as a survivor. Run 024 asked, on the draw
before the mend, whether a longer limit would decide the power-only
survivors. The ``patience`` setting, which the sign-off's help says
multiplies every tool's time-out, did not reach the proof's CPU limit of 20
seconds. The proof commands repeated outside the sign-off with a limit of 30
minutes found the match gate's enable stuck at 1 (now mutant 0) and the
scheduler's ``match_clock_enable`` stuck at 1 (now 24) not equivalent in
the sign-off's model in its first frame, untraced to a pin, and left the
other three undecided. A longer limit would not have moved the release bar.

Mutant 27, ``u_mbist.table_data`` without a reset, is set aside by the
sign-off's rule for reads that no output uses.
