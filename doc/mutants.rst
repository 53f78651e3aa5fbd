Surviving mutants
=================

The sign-off draws 30 mutants over all modules and 20 more in the control
logic, each one bit of one operator, condition, constant or register inverted
or stuck, or a lost reset, and runs the benches on each. This page lists every
mutant of that draw that the pin-level bench does not catch, the test that
answers it, and, where no test at the pins can, the reason.

Three benches count:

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
  held for 30,000 cycles while the chip idles (DR-29). It runs as an extra
  bench on seven tests; the mutant figures below come from six, since the
  seventh was added after them.

The two extra benches count for coverage and mutants, not at a release.

Results
-------

The draw of release 1.1 (RTL frozen at 1f2458a) differs from release 1.0's,
since the idle gates brought new code. By the pin-level bench alone, 24 of 30
mutants over all modules and 17 of 20 in the control logic are caught; with
the two extra benches, 30 of 30 and 19 of 20 (CI at e93c251). The bars are
26 of 30 and 14 of 20 at least, so at a release the pin-level bench misses
the first bar by two. Every one of the six survivors changes only when a
clock gate opens or how long an idle gate drains, which no pin can show, and
the locked bench cannot change within release 1.1.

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
     - Argued equivalent, as in release 1.0: the gate only runs more often,
       and every register on the match clock that steers an output loads
       only under its own enable or valid flag. Power only.
   * - 14: bit 0 of the host idle gate's drain count stuck at 0 in its
       decrement (``idle_control.sv``, ``u_host_idle``)
     - survives
     - probe bench, idle run: the host idle gate runs through the idle
       stretch
     - Argued equivalent: the count then never reaches 0, so the host gate
       never closes, and a gate that stays open clocks registers that hold
       their values. Power only.
   * - 15: the reset term ``!rst_n`` of the match gate's enable stuck at 0
       (``pixel_pipeline.sv``)
     - survives
     - probe bench, host_reset run: the match gate is closed during the core
       reset
     - Argued equivalent, as in release 1.0: the registers that steer outputs
       on the match clock have asynchronous resets, and those without are
       read only once a valid flag with a reset marks them written.
   * - 20: the core idle gate's rest terms stuck at 1 in ``core_active``
       (``tcon_core.sv``)
     - survives
     - probe bench, idle run: the core idle gate runs through the idle
       stretch
     - Argued equivalent: the core gate never closes, which is release 1.0's
       clocking. Power only.
   * - 22: the scheduler's ``match_clock_enable`` stuck at 1
       (``frame_scheduler.sv``)
     - survives
     - probe bench, bist run: the match gate runs in test mode
     - Argued equivalent, as for mutant 0.
   * - 30: ``shift_on`` inverted in the row output's rest term
       (``row_output.sv``)
     - survives
     - probe bench, idle run: the core idle gate runs through the idle
       stretch
     - Argued equivalent: the row output then reports work in every cycle
       outside a burst, so the core gate stays open. Power only.
   * - 92: ``issue`` stuck at 1 in the BIST bank issue ``issue && step !=
       STEP_TABLES`` (``mbist.sv``)
     - survives
     - probe bench, bist run: banks 0, 2, 4 and 6 take BIST enables before
       the BIST run starts
     - No test at the pins found, as in release 1.0: accesses before the run
       are overwritten by March C-'s first element.
   * - 100: the host-up synchronizer's output ``q`` in the parser without
       reset (``sync_2ff.sv``, ``u_parser.u_host_up_sync``)
     - survives
     - survives
     - Argued equivalent, as in release 1.0: its reset is the ring clear,
       which holds the parser in reset at the same time.
   * - 104: the term ``!core_up_host`` stuck at 0 in the host link's rest
       term (``host_link.sv``)
     - survives
     - idle gates' bench, core_reset_idle run: ``host_ready`` does not fall
       within three host cycles of a core reset while the link idles
     - A real fault that the pin-level bench misses because its core resets
       come while the link carries traffic, so the host gate is open anyway.

The arguments above are made from the RTL's code; none of them is a formal
proof. The sign-off's own analysis did not prove any of these mutants
equivalent, so it counts them as survivors.

Equivalence attempts
--------------------

``make mutant-equiv MUTANT=N`` (``tools/mutant_equiv.sh``) writes mutant N
into a copy of the RTL (``tb/mutants/apply_mutant.py``), synthesizes it and
compares it with the unchanged RTL from reset, registers free, SRAMs and pads
compared at their pins. Run 023 records what it gave on the release 1.1 RTL:

- The unmutated RTL (``MUTANT=none``) passes in under a minute.
- Mutants 0, 14, 15, 20, 22 and 30 each ended with no answer after the
  30-minute budget; mutant 20 also ended with no answer after 50 minutes
  with registers that no reset sets taken as chosen after reset.
- Mutant 6, which the pin-level bench catches, also ended with no answer
  after 20 minutes rather than with a difference.

So the comparison neither proves the six survivors equal to the chip nor
tells them apart from a real fault, and the argued equivalences above stay
arguments. The script fails on every run that is not a proof.

The sign-off's proof with a longer limit
----------------------------------------

The sign-off replaces a mutant that its own proof shows to change no output
(from a start of zeros, with latches and instances cut out), and takes one
still undecided after its limit as a survivor. Run 024 asked whether a
longer limit would decide the power-only survivors:

- A mutants-only sign-off run from a scratch copy of the configuration with
  ``patience = 20`` and without the extra benches (the pin-level bench
  alone, as at a release) gave the same result as the release runs, 24 of
  30. Each mutant's proof command (``mutants/proofs/proofN.log.cmd``) still
  ran under a CPU limit of 20 seconds: the patience setting, which the
  sign-off's help says multiplies every tool's time-out, did not reach it.
- The proof command of mutants 0, 14, 20, 22 and 30, repeated outside the sign-off on the
  sign-off's own model of each with the CPU limit raised to 30 minutes:
  mutants 0 and 22 are not equivalent in that model, with a difference in
  its first frame (the sign-off's log of the release run shows the same for
  mutant 15); mutants 14, 20 and 30 ended undecided after 7 to 8 minutes,
  when the prover's own per-frame limit ran out.

The model's inputs carry no names that lead back to the chip's pins, and the
first-frame differences of mutants 0, 15 and 22 were not traced to a port,
so they neither confirm nor refute the arguments above. A longer limit
would not have moved the release bar: at most mutants 14, 20 and 30 could
have been replaced, and none was decided. The patience setting's reach is
recorded here, not as a pending row, since it changes no verdict.

Mutant 24, ``u_mbist.table_data`` without a reset, is set aside by the
sign-off's rule for reads that no output uses.
