Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it step by step: pad and area counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below is a fault shown by a failing case,
and each was fixed in the plan before any RTL was written. The fixed plan is
the one described in :doc:`specification`. DR-10 to DR-15 were found when the
fixed plan was worked through a second time, and DR-16 to DR-19 by reading the
signed-off 32-window chip of run 012 and its sources. Those four re-opened the
RTL freeze once, and the RTL was frozen again at commit 6007640.

Release 1.1 adds idle gates at the roots of the clock trees. Its plan was
reviewed in the same way before the design work (DR-21 to DR-23), and the
changed specification once more by a reviewer who had no part in it and read
only the requirements and the specification (DR-24 to DR-30).

The budgets that were recomputed and held are the 61 pads, the 4.38 mm2 of
macros in a 3.1 mm core at 52% utilization with 40 um halos, the SRAMs' clock
to data times at the slow corner, the 1.6% IR limit at power-virus power, the
15,250-cycle frame and the cell area.

Tests are the runs of the chip testbench, named by their ``+test=`` argument.
The two assertions named below are checked in every run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 29 25 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A full-panel image window needs 3,813 ring words, but the ring holds
       512 and frees a window's words only when the window retires. The ring
       fills, ``host_ready`` stays low and the window never completes.
       Streaming does not help, because a full-width window is read at
       21.25 M words/s and the link delivers 12.5 M.
     - serious
     - An image window holds at most 240 ring words and is staged only when
       all its words are in the ring. A larger descriptor is dropped and its
       words are skipped. A full image is sent as bands over several frames.
     - ``images``: a full image sent as bands at full host rate with every
       pixel's target checked, and an oversize window followed by a normal
       packet.
     - closed, the named runs pass
   * - DR-2
     - With a single window set, frame n needs its 32 windows until its last
       pair while the match of the back-to-back frame n+1 has already begun,
       and loading 32 descriptors takes at least 64 ring reads. Frame n+1
       would run without windows, or the frame time would grow with the
       window count.
     - serious
     - A staged set of ``WINDOW_COUNT`` descriptors is filled while a frame
       runs and becomes the active set when the match stage takes pair 0 of
       the next frame (DR-11). The winner's fields travel down the pipeline
       with the pair.
     - ``virus``: 32 new windows in each of two back-to-back frames.
       ``workload``: ``frame_cycles`` at most 15,250.
     - closed, the named runs pass
   * - DR-3
     - An idle pixel just under the charge limit gets a target whose
       waveform would break the DC-balance limit. Its charge cannot change
       while it is idle, so the target is refused in every frame, frames
       never stop, and a later target waits behind it indefinitely.
     - serious
     - A held target does not make a frame due. An idle pixel starts the
       first queue entry (head, then tail) that may start, and every entry
       ahead of it leaves the queue.
     - ``balance``: a held target alone stops frames after one frame, and a
       held target followed by one that can start lets the second start in
       the next frame.
     - closed, the named runs pass
   * - DR-4
     - A waveform load is 1,024 ring words, twice the ring. Behind an image
       window its words cannot be freed in order, so the host stalls and the
       window's frame waits indefinitely or runs on a half-written table. A
       load or band change during a transition also changes the rest of the
       waveform of pixels in flight and can break the DC-balance limit.
     - serious
     - A load or band change waits until no frame runs, no window is staged
       or active, and no pixel is in transition or has a queued target that
       may start (DR-10). Load words are freed as they are written. The
       tables are invalid from the load's header until the scan after it
       ends, and frames wait for a complete load.
     - ``loads``: an image window followed by a load, a load sent during a
       transition, and a reset in mid-load. Assertion "no table read while
       written" in the waveform table.
     - closed, the named runs pass
   * - DR-5
     - A host reset in mid-traffic takes the Gray write pointer from
       0111110001 to 0 in one step, six bits at once in front of the core's
       synchronizer, so the core can see a pointer past unwritten words.
       After the release ``host_ready`` could rise while the core still reads
       at the old place. A core reset does the same to the free pointer.
     - serious
     - No pointer is reset by one domain alone. A reset of one domain is
       followed by a ring flush (DR-12), and the packet being parsed and the
       staged image windows are dropped. ``host_ready`` rises only when both
       domains are out of reset and the flush has been acknowledged.
     - ``host_reset``, ``core_reset``: each reset alone at random phases in
       mid-traffic, and a packet sent in the first host cycle after
       ``host_ready`` rises.
     - closed, the named runs pass
   * - DR-6
     - By the typical Liberty, a BIST step with four banks, both tables and
       the ring draws about 63 mW of macro power and four banks alone about
       47 mW, against about 39 mW for all macros in the power virus. The
       virus would not be the highest-power run, and each active bank would
       carry four times its virus load in its part of the grid.
     - serious
     - BIST runs in three steps (four banks, one from each channel, then the
       other four, then both tables and the ring), 46,080 cycles of March C-.
     - Power runs: the power of every bench run, with the virus highest, and
       IR analysed once on the ``bist`` run's activity.
     - closed by DR-17: the virus run draws 51.2 mW and the BIST run 47.2 mW
       from the core supply (run 014, against 49.5 and 69.8 mW in run 012); IR
       under the BIST activity passes
   * - DR-7
     - The gate-control outputs leave about 1.5 ns from the clock pad to
       their registers. With ``core_clk`` in the middle of the west side and
       the gate-control pads at the east end of the north side, the clock
       route alone is about 3.7 mm, or 1.5 to 1.75 ns.
     - serious
     - ``core_clk`` enters at the north end of the west side and the
       gate-control pads sit at the west end of the north side. The north
       output registers are clocked from an early branch straight from the
       clock pad and are listed as offset registers.
     - Flow run: slow-corner timing after a trial clock tree on the
       floorplan, with the north output registers on the early branch. It
       must show non-negative slack on every ``gate_*`` and ``src_*`` output
       and report the branch latency.
     - closed, sign-off times every north output with positive slack
   * - DR-8
     - The bank rule required only L mod 8 to differ from 0. Because 15,250
       mod 8 is 2, with L = 2 the write of pair 15,248 (bank 0) meets the
       read of the next frame's pair 0 (bank 0) in back-to-back frames.
     - minor
     - L mod 8 is neither 0 nor 2, and L = 9. Frames and the clearing pass
       follow each other with no gap or a gap of at least nine cycles.
     - Assertion "no bank read and written in one cycle" in the state banks,
       over back-to-back frames (``workload``, ``virus``) and after the
       clearing pass (``core_reset``).
     - closed, the named runs pass
   * - DR-9
     - Every output carries the 5 pF board load, above the output pads'
       Liberty max_capacitance at the slow corner (2.1 pF for 16 mA, 2.6 pF
       for 30 mA). The electrical check fails although the pads' delay
       tables reach 15 pF.
     - minor
     - The pads' outside pins are listed as macro pins with that reason, and
       the slew limit is set with the pad nets in mind.
     - Sign-off's electrical check at the slow and fast corners, with the
       pads' outside pins listed as macro pins.
     - closed, sign-off's electrical check passes
   * - DR-10
     - A target held by the DC-balance limit blocked every later table load
       and band change, because loads waited until no pixel had a queued
       target, and a held target starts no frame that could clear it.
     - serious
     - Loads and band changes wait only for pixels in transition and for
       queued targets that may start. After a load or band change, one frame
       runs if any pixel has a queued target, so that held targets are
       checked against the new waveforms.
     - ``balance``: a band change while a target is held.
     - closed, the named runs pass
   * - DR-11
     - A window staged during the last frame of a transition was moved to
       the active set at the end of that frame. No further frame was due, so
       the window was never offered and the pipeline stopped with it still
       active.
     - serious
     - The staged set becomes the active set when the match stage takes
       pair 0 of a frame, and the active set is retired at the end of that
       frame.
     - ``staged_last``
     - closed, the named runs pass
   * - DR-12
     - Clearing the ring in both domains from either reset pad, the first fix
       for DR-5, changed registers that the running domain samples. Its empty
       flag and read address could change inside the setup window of running
       registers.
     - serious
     - A reset of one domain is followed by a flush, in which the core walks
       its read and free pointers one step per cycle up to the write pointer.
       The flush is requested and acknowledged by a four-phase handshake
       through synchronizers. Only a power-on reset (both pads low) clears
       the pointers.
     - ``host_reset``, ``core_reset``
     - closed, the named runs pass and sign-off finds every crossing synchronized
   * - DR-13
     - The lanes had no source for a transition's peak and net charge, which
       the DC-balance check needs before the first frame of the transition.
       Reading all 64 levels for each pixel would break the rate of one pair
       per cycle.
     - serious
     - ``charge_table`` holds the largest and smallest partial sums of each
       transition of the current band (the net sum is read by no rule). It is filled by
       scanning the band's 72 table words after each load or band change,
       while frames are stopped.
     - ``balance``
     - closed, the named runs pass
   * - DR-14
     - A window sent while the waveform tables were invalid (after a reset in
       mid-load) was staged but could never become active, and the next load
       waited for it indefinitely.
     - serious
     - While the tables are invalid, window descriptors are dropped and
       their target words skipped.
     - ``loads``
     - closed, the named runs pass
   * - DR-15
     - With 63-byte rows and a row period of 125 cycles, alternate rows began
       on opposite edges of ``src_clk``, so every second row was misplaced.
     - serious
     - Bytes are transferred on both edges of ``src_clk``. ``src_clk`` is
       low between bursts and starts every burst with a rising edge, and
       bursts are padded to 64 bytes.
     - The panel monitor of every bench run checks the first edge of each
       burst.
     - closed, the named runs pass
   * - DR-16
     - The standard-cell count had fallen from 29,299 at the first synthesis
       to 26,318 (run 012), 12% under the planned 30,000. The requirements
       accept 24 to 40 windows after trial synthesis, and 40 gives the
       nearest count. The wider match then becomes the longest path into
       each lane's merge: with a plain priority chain over 40 slots the
       newest select was the worst internal path at placement, +0.68 ns.
     - moderate
     - ``WINDOW_COUNT`` is 40 in the RTL, the model and both specifications.
       The newest select works in groups of eight slots with a priority over
       the groups, and its path at placement rose to +1.14 ns. The capacity
       case of the bench fills all 40 slots and then overflows.
     - ``images`` (48 windows in one frame's time, exactly the first 40
       applied), the unit bench of ``pixel_pipeline`` at 40 slots; run 013
       (28,464 cells at synthesis, routed setup +0.984 ns)
     - closed, the named runs pass
   * - DR-17
     - BIST drew the most power because every functional clock gate's enable
       took ``test_mode``, so the whole pipeline ran during BIST: 33.61 mW of
       standard cells against the workload's 32.34 mW, and 10.69 mW of clock
       (run 012). No test needed those clocks, as a surviving mutant showed.
     - serious
     - The functional gates no longer take ``test_mode``. Each state bank and
       waveform table has a gate of its own on its output register, which
       opens with its column's or the lanes' gate in the functional mode and,
       in BIST, only at the edge that takes a read word, on the controller's
       request.
     - ``bist`` (46,087 cycles, March C- unchanged), the unit bench of
       ``mbist``, which fails when a request misses a read's delivery cycle;
       power of the ``bist`` run, 47.2 mW from the core supply with 11.2 mW
       in standard cells and 4.0 mW of clock (runs 013 and 014)
     - closed, the named runs pass
   * - DR-18
     - The power-virus run sent about 224 words a frame, some 18 us of link
       time in a frame of about 180 us, although the requirements run the
       host link at full rate. The ``images`` run drew more standard-cell
       power than the virus (34.95 against 32.07 mW, run 012).
     - moderate
     - The virus queues six sets of 40 overlapping windows at once, so a byte
       is offered at every ``host_clk`` edge and the link is paced by
       ``host_ready`` alone. Every pixel reverses in every frame. The run
       prints the bytes accepted and the ``host_clk`` cycles of its power
       window.
     - ``virus``: 2,845 bytes in 17,906 cycles, a duty of 15.9%, since image
       words free their ring space only when their frame ends (DR-1); power
       of every bench run
     - closed for the link. The ``images`` run still draws more
       standard-cell power than the virus (36.1 against 33.7 mW, run 014),
       while the virus draws the most from the core supply.
   * - DR-19
     - In scan shift ``constraints/shift.sdc`` treated ``core_clk`` and
       ``host_clk`` as unrelated, dropped hold between them and bounded
       setup without clock latency. Chain 0's hop from ``host_clk`` to
       ``core_clk`` registers through its lockup latch then had no hold
       check, and its setup ignored the two trees' insertion delays.
     - serious
     - Both shift clocks have the same waveform, since the tester drives
       both pads from one 20 MHz clock, and the hop is timed for setup and
       hold with propagated clocks at every corner. Exceptions remain only on
       the D pins of the synchronizers' first stages, which take their scan
       input while shifting.
     - ``make hop-timing`` and the sign-off's timing in shift mode: hop
       setup +23.53 ns and hold +24.22 ns at the slow corner, and +0.157 ns
       of hold into the latch at the fast corner (runs 013 and 014)
     - closed, the timing passes at every corner
   * - DR-20
     - The interface specification did not say what happens to a window
       descriptor that arrives while the table scan after a load or band
       change runs. The chip holds it in the parser, with every packet
       behind it, until the scan ends; the reference model staged it at
       once. A mutant that stages it early survived every bench (runs 012
       and 014).
     - moderate
     - The interface specification gives the scan's length (2,300 to 3,000
       cycles) and says that such a window waits, that the packets behind it
       wait too, and that a host reset during the scan abandons it. The
       bench's tracker follows that rule at a host flush.
     - ``loads``: a fill window right behind a load and a host reset 300
       cycles later, no frame expected; with the scan-start term inverted the
       run fails with 15 errors (simulator, commit 34a7c35), and the
       sign-off's mutants check catches that mutant (run 015)
     - closed, the named run passes
   * - DR-21
     - Release 1.1. At power-up the board releases ``core_rst_n`` first and
       ``host_rst_n`` 1 ms later. If the idle gate closed after the
       clearing pass while the ring reset was still asserted on the core
       side, the core side's release synchronizer would get no edge,
       ``host_ready`` would stay low, no byte could arrive and the gate
       would never open again. The same would follow any host reset while
       the label idles.
     - high
     - The ring and core reset synchronizers and the core half of the flush
       handshake are always-on. The gate is open while the ring reset is
       asserted on the core side and for the drain time after it, and the
       parser leaves rest as soon as it sees the host's reset state, so it
       waits in its flush steps with the gate open.
     - the idle gates' bench: ``host_reset_idle``, ``late_host_release``
       (85,000 cycles between the releases, ``host_ready`` up 12 host cycles
       after the host's), ``first_byte``
     - closed, the named runs pass (simulator)
   * - DR-22
     - Release 1.1. The kit's gate cell has drive 1, so it needs the tree's
       root buffer behind it. The two stages cost an estimated 0.3 to
       0.45 ns at the slow corner, against a margin of 3.5 - 3.044 =
       0.456 ns.
     - medium
     - Both stages count in the insertion budget, which the specification
       now derives stage by stage. A trial tree on the release 1.0
       placement gave the figure before the RTL freeze (3.373 ns, run 017).
       In the 1.1 build the tree builder fed the gate through a small buffer
       and spent 0.69 ns more; the gates now go back onto the pad's net
       after the tree, and the trunk takes 1000 um hops.
     - the own insertion check on the routed 1.1 chip: 2.767 ns (run 019);
       trial tree 3.373 ns (run 017)
     - closed, the routed 1.1 chip is signed off (run 019)
   * - DR-23
     - Release 1.1. If the always-on registers branch off at the pad, their
       leaves arrive about 3 ns before the gated ones. Reset release, the
       synchronized write pointer and ``bist_start`` would then launch
       almost 3 ns early into gated registers, removal and hold would fail,
       and a scan chain passing from an always-on register to a gated one
       would fail shift hold.
     - medium
     - The always-on leaves are balanced with the gated leaves as one skew
       group for each clock, and the always-on to gated paths are named in
       the specification and timed for hold and removal at both corners.
     - sign-off slack in func, shift and bist at every corner, the scan
       shift check on the routed 1.1 chip, run 017 (removal +0.221 ns and
       hold +0.216 ns at the fast corner on the trial tree)
     - closed, the routed 1.1 chip is signed off (run 019)
   * - DR-24
     - Release 1.1 specification, second review. The insertion budget was
       claimed, not derived, and the text still put the tree's root in the
       center column, where the drive-1 gate would have had to drive 865 um
       of trunk wire (about 1.1 ns more, 4.1 ns in all). The early branch
       budget of the north outputs was not checked again with a gate in it.
     - serious
     - The gates and root buffer stand together in the rows above the west
       bank column, next to the pad, and the specification gives the
       insertion stage by stage and the north outputs' slack with the gate.
     - the own insertion check and the north outputs' report of the routed
       chip (run 018)
     - closed, the routed 1.1 chip is signed off (run 019)
   * - DR-25
     - The specification still said that the macros' BIST clock pins take
       the ungated clock. Left on the pad's side of the gate, a tree to all
       11 macros would toggle while idle, about 0.2 mW.
     - minor
     - The BIST clock pins take ``core_clk`` behind the core idle gate,
       which is open while BIST works, and the specification says so.
     - ``bist`` and ``bist_from_idle`` runs; idle power of run 018
     - closed in the RTL and the text
   * - DR-26
     - Always-on and gated leaves split at the pad, so their paths get no
       common-path credit under the 5% derate: about 0.3 ns of setup and
       0.15 ns of hold pessimism that release 1.0's paths did not carry.
     - minor
     - The specification says where the trees split, and the flow repairs
       hold on these paths like any other.
     - sign-off slack at every corner
     - closed, the routed 1.1 chip is signed off (run 019)
   * - DR-27
     - With ``test_mode`` opening the idle gates in capture and BIST, no
       production test would ever see their enables act. A die with a
       stuck enable would pass scan and BIST and then never wake, or never
       sleep.
     - minor
     - The gates open for BIST work (a run, or a ``test_mode`` change not
       yet in the history) and not for ``test_mode`` itself, so in capture
       they follow their enables like the unit gates.
     - ``bist`` and the idle gates' bench; the sign-off's mutants check
     - closed in the RTL
   * - DR-28
     - ``test_mode`` reaches the gates' enables and the history register
       without a synchronizer. Changed while the clock runs, it can cut a
       pulse on the whole core tree.
     - minor
     - The interface specification makes ``test_mode`` static: the tester
       changes it only while ``core_clk`` is stopped or the core is in
       reset.
     - text only; the locked bench changes it only in reset
     - closed in the text
   * - DR-29
     - A host reset held low while the label idles keeps the core gate open,
       because the parser waits in its flush steps, so idle power goes back
       to the release 1.0 figure.
     - minor
     - The interface specification tells the board to release
       ``host_rst_n`` before the label idles. The parser is not changed.
     - the idle gates' bench, ``held_host_reset`` run: a host reset held
       for 30,000 core cycles while the chip idles; the core gate must pass
       every edge of the hold, ``host_ready`` must come back after the
       release, both gates must close again within 400 cycles, and the next
       packet must be applied. It failed on a parser whose ``busy`` drops in
       the flush steps, which was the bad input it was tried on.
     - closed in the text and by the test; a held host reset still costs power
   * - DR-30
     - The specification did not say whether ``since_start`` wraps or
       stops, nor what ``since_last`` counts, so the opening rule could not
       be verified.
     - minor
     - Both counters are defined: ``since_start`` stops at 2^24 - 1 and
       ``since_last`` at 31.
     - ``workload`` and ``random`` runs with frame periods
     - closed in the text
