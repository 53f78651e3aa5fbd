Specification
=============

onitsha-tcon is the timing controller of a 2.13-inch six-color e-paper shelf
label. It keeps 32 bits of state for each of the panel's 30,500 pixels, runs
every changing pixel through a 64-frame waveform, and streams the drive levels
to the panel's source and gate drivers. The chip is one flat IHP SG13G2 design
with 11 SRAM macros and 61 pads, clocked at 85 MHz. What is seen at the pins is
in :doc:`interface`. This page describes how the chip is built.

Panel and throughput
--------------------

The panel has 122 rows of 250 pixels. Pixels are handled in pairs (columns 2c
and 2c+1), so a row is 125 pairs and a frame is 15,250 pairs. The pair index is
p = row x 125 + c. The pixel pipeline takes one pair per core cycle with no
bubble inside a frame, so a frame takes 15,250 cycles (179.4 us) and the
workload's ``frame_cycles`` is 15,250.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``core_clk``
     - west pad
     - 11.765 ns
     - everything but the host link
   * - ``host_clk``
     - west pad
     - 20 ns
     - ``host_link`` and the ring's write port
   * - ``src_clk``
     - divider register, north pad
     - 23.53 ns
     - forwarded to the source drivers

``src_clk`` is made by a register clocked on the falling edge of ``core_clk``
that toggles only during a burst, so its edges fall in the middle of the
``src_data`` bytes, which change on the rising edge. It is a generated clock on
its output port.

The only crossings between ``host_clk`` and ``core_clk`` are the ring's Gray
pointers (two-flop synchronizers), the ring data (read only behind the
synchronized write pointer), the flush handshake and the reset-state signals.
``bist_start`` is an asynchronous pad input with a synchronizer of its own.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``host_link``
     - host
     - pad registers, byte packing, ring writes, ``host_ready``, flush request
   * - ``target_ring``
     - both
     - the 2-port 512x32 ring with its pointers, synchronizers and read arbiter
   * - ``command_parser``
     - core
     - packets, registers, window staging, waveform loads, ring flush
   * - ``pixel_pipeline``
     - core
     - holds the units of the pixel pipeline below
   * - ``frame_scheduler``
     - core
     - pair sequence, clearing pass, frame start rule, clock-gate enables
   * - ``window_table``
     - core
     - staged and active window sets, the 40-way match, newest wins
   * - ``target_fetch``
     - core
     - image target words from the ring, one read per cycle at most
   * - ``state_banks``
     - core
     - eight 2048x64 single-port banks with their registers
   * - ``pixel_lane`` x2
     - core
     - target merge, queue, truncation, DC-balance check, charge update
   * - ``charge_table``
     - core
     - largest and smallest partial charge sums of the band's 36 transitions, for both lanes
   * - ``waveform_table`` x2
     - core
     - one 512x64 single-port table per lane, loaded together
   * - ``row_output``
     - core
     - row buffers, source bursts, ``src_clk``, gate-driver controls
   * - ``mbist``
     - core
     - March C- on all 11 macros through their BIST ports

Wrappers hold the SRAM macros (``target_ring``, ``state_bank``,
``waveform_table``), the clock gates (``clock_gate``, around
``sg13g2_slgcp_1``), the synchronizers (``sync_2ff``) and the reset
synchronizers (``reset_sync``). Every other module is plain RTL.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_ring``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - packets and image targets; port A writes on host_clk, port B reads on core_clk
   * - ``u_bank[0..7]``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - pixel state; pair p in bank p mod 8, word p div 8; lane 0 in [31:0]
   * - ``u_wave[0..1]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - waveform table of each lane, same contents

A_DLY and B_DLY are tied to 1. The BIST clock pins take ``core_clk``
behind the core's idle gate (see `Idle gates`_), which is open while BIST
works, and BIST_EN takes ``test_mode``. So the ring's write port is clocked by
``core_clk`` in bist mode with no clock mux. The macros' read data is
captured in a register placed at the macro, with no logic in between, because
the 2048x64 bank needs 9.0 ns from clock to data at the slow corner.

Pixel state word
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - source color
   * - [5:3]
     - target color
   * - [11:6]
     - phase
   * - [12]
     - in transition
   * - [15:13]
     - queue head (7 = empty)
   * - [18:16]
     - queue tail (7 = empty)
   * - [31:19]
     - charge, signed 13 bits

The charge limit is at most 4,095 and a transition moves the charge by at most
64, so 13 bits never overflow while the rule holds. The initial state is all
zeros except the two queue fields, which are 7.

Pixel pipeline
--------------

The frame scheduler issues pair p in one cycle. The window match for the pair
runs ahead of the state read, because it does not depend on the state: it takes
at least two stages (compare, then newest select), then the target word address
is formed and the word is read from the ring. The pair's targets and its state
meet in the lanes' merge stages.

Bank timing is the one fixed number. If the bank of pair p samples the read at
clock edge E, the new state of pair p is written into the same bank at edge
E + 9 (L = 9). The write of pair p - 9 then lands in bank (p - 1) mod 8, never
in the bank being read. Across the wrap between back-to-back frames the write
of pair 15,250 + q - 9 lands in bank (q + 1) mod 8 while pair q of the next frame
is read from bank q mod 8, again a different bank. L mod 8 must be neither 0
nor 2 (15,250 mod 8 = 2), so L = 9 is the shortest value that leaves seven stages
between the bank's output register and its write register. Frames and the
clearing pass follow each other either with no gap or with a gap of at least
nine cycles. ``state_banks`` holds an assertion that no bank is read and written
in the same cycle.

The stages between the read and the write, counted from the bank's read edge E:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E
     - bank samples the read address
   * - E + 1
     - bank output register (at the macro)
   * - E + 2
     - 8:1 bank select, state arrives in the lane region
   * - E + 3
     - merge 1: compare target with the state, look up peak charges
   * - E + 4
     - merge 2: DC-balance decisions, new source, target, phase and queue;
       waveform address register (at the table)
   * - E + 5
     - table samples the address
   * - E + 6
     - table output register (at the table)
   * - E + 7
     - drive: level select, charge update, phase advance
   * - E + 8
     - write register (at the bank)
   * - E + 9
     - bank samples the write

The frame-due flag (some pixel in transition or with a startable queued target)
is gathered over the pairs as they leave the drive stage. The scheduler decides
at the moment the next frame may start: if the flag is already set, or a window
is staged, the frame starts with no gap. Otherwise the frame starts in the
first cycle, at least nine cycles after the last pair, at which the flag is set.
No frame starts if the flag is still clear once the last pair's flag is known.

Window match
~~~~~~~~~~~~

Each set holds ``WINDOW_COUNT`` (40) slots of rectangle, mode, fill target and
ring pointer. Slots are filled in arrival order, so the newest covering window
is the highest covering slot. The match stage compares the pair's row and pair
column with all slots at once, then picks the highest hit. For an image
window, the pair's index inside the window is j = (row - row0) x W + (c -
pair0), with W = pair1 - pair0 + 1 pairs. Its targets are nibbles 2(j mod 4)
and 2(j mod 4) + 1 of the ring word at pointer base + j div 4. A multiplier of
7 by 7 bits forms j, on a stage of its own.

A host flush drops the staged image windows where they lie, and the windows
that stay then close up. On alternate cycles the even or the odd slots take
the window from the slot above when they hold none, and an empty top slot
leaves the count, so the set ends up counting only the windows it holds, in
their order of arrival. This takes at most 80 cycles, during which
``stage_ready`` is low. A flush that keeps no window empties the set at once.

The staged set becomes the active set when the match stage takes pair 0 of a
frame. The active set is cleared when the match stage has taken the frame's last
pair. The ring space of its image windows is released once ``target_fetch`` has
read their last word.

Charge table
~~~~~~~~~~~~

The DC-balance check needs each transition's largest and smallest partial sum
of charge steps (P and M), which no lane can find at one pair per cycle. After
each waveform load and each band change, while frames are stopped,
``charge_table`` reads the band's 72 words from lane 0's table and keeps P and
M of the 36 transitions in registers (7 bits each). The net sum is not kept,
because no rule reads it. The scan takes 2,307 cycles.
Each lane looks up three transitions per pair (the truncation's reverse and
the two queue entries as they stand once the new target has joined) in merge 1, and one more pair of lookups for
the frame-due flag after the drive stage.

Host side and ring
------------------

The ring holds packets and image targets as 32-bit words. Its pointers are 10
bits (9 address bits and a wrap bit) and cross between the clocks in Gray code
through ``sync_2ff`` wrappers.

.. list-table::
   :header-rows: 1

   * - Pointer
     - Domain
     - Moves when
   * - write
     - host
     - ``host_link`` writes a word
   * - read
     - core
     - the parser takes a word
   * - free
     - core
     - words are released: up to the oldest image window still staged,
       active or being fetched, else up to the read pointer

The host may write while write - free (synchronized) is below 504. The parser
may read while read differs from the synchronized write pointer.

A pointer is never reset by one domain alone, because a Gray pointer that jumps
changes many bits at once in front of the other domain's synchronizer. Only a
power-on reset (both pads low) clears the ring, and in that case neither domain
is running. A reset of one domain is followed by a flush instead: the core walks
its read and free pointers one step per cycle up to the write pointer, so the
free pointer stays a legal Gray sequence. The flush is requested and
acknowledged by a four-phase handshake through synchronizers.

.. list-table::
   :header-rows: 1

   * - Step
     - Host domain
     - Core domain
   * - 1
     - reset (or core reset seen through a synchronizer): ``flush_req`` = 1,
       ``host_ready`` = 0
     -
   * - 2
     -
     - sees ``flush_req``: abandons the packet, drops staged image windows
       (staged fill windows stay staged), waits for the running frame's image windows to retire
   * - 3
     -
     - walks read and free pointers to the synchronized write pointer,
       then ``flush_ack`` = 1
   * - 4
     - sees ``flush_ack``: ``flush_req`` = 0
     -
   * - 5
     -
     - sees ``flush_req`` low: ``flush_ack`` = 0
   * - 6
     - sees ``flush_ack`` low, out of reset: ``host_ready`` may rise
     -

The core also raises ``flush_ack`` only after its own clearing pass, so after a
core reset the host waits for both.

Unit interfaces
---------------

These are the signals between the blocks that ``tcon_core`` connects. All are
on ``core_clk`` unless marked. A request in cycle n means the signal is high
during cycle n and is taken at the edge that ends it.

Parser to pixel pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``cfg_band[1:0]``, ``cfg_charge_limit[11:0]``, ``cfg_frame_period[23:0]``
     - to pipeline
     - register values (the band changes only while ``load_allowed``)
   * - ``stage_valid``, ``stage_ready``
     - both
     - one window staged when both are high
   * - ``stage_image``, ``stage_target[2:0]``, ``stage_rect[27:0]``,
       ``stage_base[9:0]``
     - to pipeline
     - window fields; rectangle packed as {row1, row0, pair1, pair0}; ring
       pointer of the first target word
   * - ``drop_staged_images``
     - to pipeline
     - pulse: remove image windows from the staged set (flush)
   * - ``load_allowed``
     - to parser
     - no frame running or due, no window staged or active, no scan or
       clearing pass, no recheck pending
   * - ``load_start``
     - to pipeline
     - pulse: tables invalid from now on
   * - ``load_write``, ``load_addr[8:0]``, ``load_data[63:0]``
     - to pipeline
     - one table word into both tables
   * - ``load_done``
     - to pipeline
     - pulse after the last word: scan, then tables valid
   * - ``band_changed``
     - to pipeline
     - pulse after a band write: scan again
   * - ``tables_valid``
     - to parser
     - low after reset and from ``load_start`` until the scan after
       ``load_done`` ends
   * - ``image_hold``, ``image_hold_ptr[9:0]``
     - to parser
     - ring pointer of the oldest image window still staged, active or being
       fetched
   * - ``pipeline_cleared``
     - to parser
     - the clearing pass after reset has ended

Ring read port
~~~~~~~~~~~~~~

``target_ring`` has two core-side requesters. ``target_fetch`` always wins.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``fetch_rd_en``, ``fetch_rd_addr[8:0]``
     - to ring
     - read request, driven from registers
   * - ``parse_rd_en``, ``parse_rd_addr[8:0]``
     - to ring
     - read request, driven from registers
   * - ``parse_rd_grant``
     - to parser
     - ``parse_rd_en`` and not ``fetch_rd_en`` (combinational)
   * - ``rd_data[31:0]``
     - to both
     - data of the request made two cycles earlier, from the register at
       the macro
   * - ``wr_ptr_core[9:0]``
     - to parser
     - synchronized write pointer, binary
   * - ``free_ptr[9:0]``
     - from parser
     - free pointer, converted to Gray inside the ring

Pixel pipeline to row output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``px_valid``
     - one pair's levels this cycle (frames only, never the clearing pass)
   * - ``px_row[6:0]``, ``px_pair[6:0]``
     - its position
   * - ``px_level[3:0]``
     - even pixel in [1:0], odd pixel in [3:2]

Memory BIST
~~~~~~~~~~~

``mbist`` drives one shared bus for each macro kind, and each macro's own
memory enable. Read data comes back from the registers at the macros, two
cycles after the read request, as in functional mode. The output registers
run on their own gates in bist mode, as described under `Clock gating`_.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``bank_bist_men[7:0]``, ``bank_bist_wen``, ``bank_bist_ren``,
       ``bank_bist_addr[10:0]``, ``bank_bist_din[63:0]``
     - state banks
   * - ``bank_dout[7:0][63:0]``
     - state banks' output registers
   * - ``wave_bist_men[1:0]``, ``wave_bist_wen``, ``wave_bist_ren``,
       ``wave_bist_addr[8:0]``, ``wave_bist_din[63:0]``, ``wave_dout[1:0][63:0]``
     - waveform tables
   * - ``ring_bist_wmen``, ``ring_bist_wen``, ``ring_bist_waddr[8:0]``,
       ``ring_bist_din[31:0]``, ``ring_bist_rmen``, ``ring_bist_ren``,
       ``ring_bist_raddr[8:0]``, ``ring_dout[31:0]``
     - ring, write port A and read port B

The bit masks of the BIST ports are tied to all ones inside the wrappers.

Clock gating
------------

Clock gates sit at the head of each unit group, next to its loads, not at the
root: one for each bank column's registers and macro clocks, one for the
waveform tables and lanes, one for the window table's match stages, and one for
``row_output``. ``frame_scheduler`` opens the column, lanes and row-output
gates a few cycles before a frame or clearing pass and closes them a few
cycles after. The match gate opens for frames, and for each staging write or
drop and while the staged set closes up after a drop, since the staged set
lives on its clock. The window table's active set
loads only at a frame's pair 0, so its fields sit behind a gate of their own
instead of a hold multiplexer on every bit. That gate opens only then, since
its registers have no reset value. Every other gate is open while the core is
in reset, so every register behind it takes its reset value. The gates' test
enable is ``scan_en``, so every register shifts in scan.

The functional gates do not take ``test_mode``. In BIST the macros run from
the core clock at their BIST clock pins, and the only functional registers
that BIST needs are the output registers at the macros. Each state bank and
each waveform table therefore has a gate of its own on its output register. In
the functional mode it opens together with its column's gate (or the lanes'
gate), and in BIST it opens only at the edge that takes a read word from its
macro, on the BIST controller's request. A reset starts the clearing pass in
every mode, so after a reset in test mode the column and lanes gates, and the
output-register gates with them, run for the clearing pass before BIST starts.

The memory BIST controller has a gate of its own, opened by ``test_mode``
and for six cycles after it falls: in the functional mode the controller has
nothing to do and would only clock its idle registers, and the six cycles let
a run that is left in the middle drop its memory enables and empty its compare
pipeline. Its start-edge register and the history of ``test_mode`` sit ahead
of that gate, on the core's idle-gated clock.

Idle gates
~~~~~~~~~~

The label idles over 99% of its life with the board oscillator running, so
whatever still clocks while nothing happens sets its battery life. The unit
gates above stop the banks, tables, lanes, match stages and row buffers
between frames, but in release 1.0 the idle run still drew 4.54 mW of
standard-cell power: half of it in the core_clk trunk, the rest in the 534
core_clk and 108 host_clk registers that no unit gate covers (run 016). Each
clock therefore has an idle gate at the root of its tree, ahead of every
register but a small always-on set.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Placed
     - Drives
   * - ``u_core_idle``
     - ``core_clk``
     - at the west edge of the core, in the first row above the west bank
       column, next to the clock pad
     - the root buffer of the core tree, and through it every core register
       but the always-on set and the north outputs
   * - ``u_north_gate``
     - ``core_clk``
     - next to ``u_core_idle``
     - the early branch of the 14 north output registers, with
       ``u_core_idle``'s enable
   * - ``u_host_idle``
     - ``host_clk``
     - by the placer, between the clock pad and the host link
     - every host_clk register but the always-on set

The kit's gate cell has drive 1, so ``u_core_idle`` drives the trunk through
the tree's root buffer, and both stages count in the 3.5 ns insertion budget.
The north output registers keep their early branch from the pad, now behind a
gate of their own at its head. They hold their levels while the chip idles,
because every register that feeds them sits behind ``u_core_idle``.

The insertion budget of core_clk, at the slow corner with the 5% derate and
extracted wires, counted from the clock's edge at the port as the own check
counts it (run 018, the path to a scheduler register):

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ns)
   * - board driver into the pad
     - 0.152
   * - clock pad
     - 0.158
   * - ``u_core_idle`` (drive 1, into the root buffer beside it)
     - 0.281
   * - root buffer (``buf_16``)
     - 0.188
   * - trunk and leaf buffers, 13 stages with hops of up to 1000 um
     - 1.871
   * - to this register
     - 2.650
   * - latest register of the tree, an always-on one
     - 2.767
   * - limit
     - 3.5

The gate and the root buffer cost 0.47 ns together. The trunk was built with
hops of 600 um in release 1.0, and with the gate in front of it that took
3.69 ns; longer hops save two stages. The north gate adds about 0.35 ns to the
early branch (0.93 to 1.71 ns), which leaves the gate controls and the source
bus 0.77 ns of setup slack or more at the slow corner.

The always-on registers are those that must see an event while the gates are
closed, and the frame period counter ``since_start``, which must count on
through an idle stretch so that a frame period written after it still counts
from the last frame start. It counts the cycles since the last frame start and
stops at 2^24 - 1, which is at least every period that can be written.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Count
     - Why they run
   * - ``u_core_reset``, ``u_ring_reset_core``
     - core
     - 4
     - release of the core reset and of the ring reset
   * - ``u_ring.g_write_sync``
     - core
     - 20
     - the host's write pointer, whose change wakes the core
   * - ``u_parser.u_flush_req_sync``, ``u_parser.u_host_up_sync``
     - core
     - 4
     - the core half of the flush handshake and the host's reset state
   * - ``u_bist_start_sync``
     - core
     - 2
     - BIST start from the tester
   * - ``u_pipeline.u_scheduler.since_start``
     - core
     - 24
     - frame period count
   * - ``u_core_idle`` drain counter
     - core
     - 4
     - the core gate's controller
   * - ``u_host_reset``, ``u_ring_reset_host``
     - host
     - 4
     - release of the host reset and of the ring reset
   * - ``u_host_link`` pad registers (``data_pad``, ``valid_pad``, ``ready_sent``)
     - host
     - 10
     - a byte is taken at the pads at the edge it arrives
   * - ``u_host_link.u_core_up_sync``, ``u_host_link.u_flush_ack_sync``
     - host
     - 4
     - the core's reset state and flush acknowledge
   * - ``u_host_idle`` drain counter
     - host
     - 3
     - the host gate's controller

Everything else moves behind the gates: registers that change only on a
packet (configuration, window fields, table-load state) and the parser,
scheduler, ring read side, row output sequencing, BIST controller, byte
packer, write pointer and the host's copy of the free pointer.

Opening rule
^^^^^^^^^^^^

``u_core_idle`` is open in every cycle in which one of these holds, and for
a drain time of 8 cycles after the last such cycle:

- the core is in reset (the drain counter is set to its full count at once),
  or the ring reset is asserted on the core side;
- the BIST controller works: a run is going on, or ``test_mode`` has changed
  and its six-cycle history has not yet taken the change in;
- the parser is not at rest: it is not waiting for a header, a word is in the
  ring (the synchronized write pointer, or its register, differs from the
  read pointer), the free pointer has steps left, or the flush request or
  the host's reset state is raised;
- the scheduler is not at rest: the clearing pass is pending or running, a
  pass is running or still in the datapath, a frame is due (a pixel in
  transition, a queued target that can start, a staged window or a recheck),
  a table scan is starting or running or its result is pending, a window is
  staged or active or holds ring words, or ``since_last`` has not reached its
  end value of 31. ``since_last`` counts the cycles since the last pair left
  the pair sequence and stops at 31; the gap rule between passes reads it;
- the row output is in a burst or in the last row's tail;
- the synchronized ``bist_start`` differs from the BIST controller's
  start-edge register.

``u_host_idle`` is open while the host side is in reset or the ring reset is
asserted on the host side, and while the link is
not at rest: a byte is at the pad register, the link is not in its run state,
a word is partly packed or being written, ``host_ready`` is low, the core is
seen down, or the flush acknowledge is seen high. Its drain time is 4 cycles.

The terms that come from always-on registers reach the gate's enable without
a register of their own. So a unit sees its first edge after a wake in the
same cycle as it would on a free clock, and the gated chip behaves cycle for
cycle like the chip without the gates. The one exception is a register whose
value nobody reads while the gate is closed. The host's copy of the free
pointer is one: it only makes room, and room can only grow while
``host_ready`` is high, so it catches up in the three cycles after a wake,
before a new word can be written. Both scan enables are the cells' test
enable, so every register shifts.

Drain time
^^^^^^^^^^

After the units report rest, some registers still settle. The drain time is
the longest of these chains, so that the gate never stops a unit halfway
through a step:

.. list-table::
   :header-rows: 1

   * - Chain after rest
     - Edges
   * - row output: ``src_latch``, then ``gate_step`` and ``gate_start``
     - 2
   * - parser: staging wait counter, read requests in flight
     - 3
   * - ring: the free pointer's Gray register
     - 1
   * - BIST controller: flush of its compare pipeline after ``test_mode``
       falls, through its own gate
     - 6
   * - host link: write strobe, then the write pointer and its Gray copy
     - 2 (host)

The longest core chain takes 6 edges. We use 8, since a unit gate's enable
register and its latch each follow their condition by one more edge. The host
side uses 4, twice its longest chain.

Resets and modes
^^^^^^^^^^^^^^^^

A core reset opens ``u_core_idle`` at once, so every register behind it takes
its reset value, and the gate stays open through the clearing pass and the
flush that follows it. A host reset opens ``u_host_idle`` the same way. The
core sees the host's reset state through ``u_host_up_sync`` two edges later,
which takes the parser out of rest, and the parser then waits in its flush
steps with the gate open until the host is released and the flush is
acknowledged. So when the board releases ``host_rst_n`` long after
``core_rst_n`` (1 ms at power-up), the core gate stays open over that time,
and the flush and ``host_ready`` follow as in a running chip. The ring reset
opens both gates, each for its drain time after its own release.

In scan shift ``scan_en`` opens every gate through its test enable. In capture
the idle gates follow their enables like any unit gate, so a stuck enable shows
in the scan test. In BIST the core gate opens for the run and for the six
cycles after ``test_mode`` falls, and the BIST controller's own gate and the
output-register gates of the macros work as described above. ``test_mode`` is
a static pin: the tester changes it only while ``core_clk`` is stopped or the
core is in reset, because it reaches the gates' enables and the history
register without a synchronizer.

A host reset that is held keeps the core gate open, since the parser waits in
its flush steps for the host's request. The board should therefore not park
the link in reset while the label idles (see :doc:`interface`).

Always-on to gated paths
^^^^^^^^^^^^^^^^^^^^^^^^

The always-on leaves of each clock are balanced with its gated leaves as one
skew group. The two parts of each tree split at the clock pad, so, unlike the
free and gated registers of release 1.0, these paths share almost no clock
path and get no credit for a common one under the 5% derate: about 0.3 ns of
setup and 0.15 ns of hold pessimism that the other paths of the core do not
carry. The flow repairs hold on them like on any path. They are timed as ordinary paths, with no
exception, for setup at the slow corner and for hold and removal at the fast
corner:

- the core and ring reset synchronizers to the asynchronous clears of the
  gated registers (recovery and removal);
- the write pointer's synchronizer to ``wr_ptr_core`` and the parser's
  compare;
- the handshake synchronizers to the parser's state;
- ``since_start`` to the frame start decision, and the frame start back to
  ``since_start``;
- the ``bist_start`` synchronizer to the BIST controller's start-edge
  register;
- the host link's pad registers and synchronizers to the packer and the
  link state;
- the units' rest terms into each idle gate's enable (the gate cell's own
  setup and hold check);
- scan shift between always-on and gated registers of one clock.

Floorplan
---------

The core is sized from its macros, whose outlines come from the kit's
abstracts.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (mm2)
   * - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 8
     - 784.48 x 626.70
     - 3.933
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
     - 784.48 x 191.34
     - 0.300
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1
     - 685.49 x 219.77
     - 0.151
   * - all macros
     - 11
     -
     - 4.384

With about 0.6 mm2 of standard cells the core holds about 4.98 mm2. At 52%
utilization it needs 9.6 mm2, which is a square of 3.1 mm. That was the plan
before the first synthesis; the frozen figures follow below. Each side of the pad
ring takes 70 um of seal-ring offset, 70 um of bond pad and 180 um of I/O cell,
and the core supply ring needs another 40 um inside it, 360 um in all.

The outline was frozen with the RTL, from the routed chip of the frozen RTL
at 40 windows (run 013). Its standard cells, with scan flops, clock trees,
repair buffers, ties and antenna diodes but without fillers, take 0.804 mm2.
With the 4.384 mm2 of macros that is 5.188 mm2, and 52% utilization asks for a
core of 9.977 mm2, a square of 3,159 um. Adding 360 um on each side gives a die
of 3,879 um, which we round up to a square of 3,880 um. The core then runs from
(360.00, 359.10) to (3,519.84, 3,519.18) um, on the 0.48 um sites and an even
number of 3.78 um rows, and is 3,159.84 x 3,160.08 um.

.. list-table::
   :header-rows: 1

   * - Frozen outline
     - Value
   * - Die
     - 3,880 x 3,880 um
   * - Core
     - 3,159.84 x 3,160.08 um at (360.00, 359.10) um
   * - Utilization planned
     - 52% (52.0% with the cell area above)

Macro placement
~~~~~~~~~~~~~~~

The data flow runs from the host pads on the south side up through the middle
of the core to the panel pads on the north side, and the macros are placed
along it.

The state banks stand in two columns of four against the west and east edges
of the core. Banks 0 to 3 form the west column and banks 4 to 7 the east
column, counted from the south. In each column the banks are paired around a
horizontal channel, banks 0 and 1 (4 and 5) around the lower channel and banks
2 and 3 (6 and 7) around the upper one. The lower bank of a pair is mirrored
about the x axis (MX) so that its pins face up, and the upper bank is placed
unmirrored (R0) so that its pins face down. Both banks of a pair therefore face
their channel, which holds their output and write registers. The four banks of
a column are 2,507 um high. Halos at the two core edges and between the pairs
take 160 um of a 3.1 mm column, which leaves at least 215 um for each channel,
the halos of its two banks included.

The center column lies between the bank columns. With the banks 40 um in from
the core edges it is at least 1.45 mm wide, or 1.37 mm inside the banks' halos,
so the 784 um waveform tables fit with room on either side. From south to north
it holds:

- ``host_link`` next to the south pads, and the ring (``u_ring``, MX, pins
  up) just above it
- ``command_parser``, ``window_table``, ``target_fetch`` and
  ``frame_scheduler``
- lane 0's table (``u_wave[0]``, MX, pins up), the two lanes with
  ``charge_table``, and lane 1's table (``u_wave[1]``, R0, pins down), so that
  both tables face the lanes
- ``row_output`` with its row buffers and the north output registers, just
  below the north pads

The lanes sit at mid-height, between the lower and upper bank channels, so the
state of every bank reaches them over a similar distance. ``mbist`` is also
placed in the center column. Every macro has a halo of 40 um, and no macro is
rotated.

Pad ring
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads, in order
     - Supply pads
     - Pads
   * - north
     - from the west end: ``gate_start``, ``gate_step``, ``gate_enable``,
       ``src_latch``, ``src_enable``, ``src_clk``, ``src_data[7:0]``
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 20
   * - south
     - ``host_data[7:0]``, ``host_valid``, ``host_ready``
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 16
   * - east
     - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``,
       ``bist_start``, ``bist_done``, ``bist_fail``
     - VDD, VSS, IOVDD, IOVSS
     - 17
   * - west
     - from the north end: ``core_clk``, ``core_rst_n``, ``host_rst_n``,
       ``host_clk``
     - VDD, VSS, IOVDD, IOVSS
     - 8

That is 41 signal pads and 20 supply pads. The pads are 80 um wide, and the
north side, the longest row, takes 1.6 mm of the 3.16 mm between the corner
cells. Supply pads are spread between the signal groups of each side. No pad is
placed between the north-west corner and ``core_clk`` or ``gate_start``, so the
clock pad and the gate-control pads sit on either side of that corner.

The core clock tree has its root at the west edge, in the rows above the west
bank column next to the clock pad, where the idle gate and the root buffer sit.
The early branch for the north output registers (see `Timing budgets`_) leaves
the clock pad through a gate of its own beside the idle gate and runs along
the north edge, above the west bank column.

Power
-----

A core ring runs just inside the pad ring and is fed by the six VDD and six VSS
core pads. Its two lines, 14 um wide on TopMetal1 and TopMetal2, stand 5 um
apart: the kit asks for 5 um beside a TopMetal2 line wider than 5 um over a run
of more than 50 um (TM2.bR), and the ring's lines run side by side along the
whole core. A mesh of TopMetal1 (vertical) and TopMetal2 (horizontal) stripes
covers the core and joins the ring. The macros block Metal1 to Metal4 and bring
their supplies out on Metal4 (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to
VSS), so Metal5 stripes cross each macro over those pins and connect them to
the mesh. The standard-cell rails on Metal1 reach the mesh through via stacks.
Signals route on Metal2 to Metal5, and on TopMetal1 only where a route over a
macro needs it.

Static IR drop must stay within 2% of 1.2 V (24 mV) on each rail at 1.25 times
the power-virus power. Static drop grows linearly with current, so at the
power-virus power that sign-off analyses the limit is 19.2 mV, or 1.6%.

By the typical Liberty the macros draw about 39 mW in the power virus (one bank
read and one bank write per cycle, two table reads and the ring) and four banks
under BIST about 47 mW. Both are estimates from the typical SRAM model. The
virus can exceed BIST only through its standard cells, so the power of every
bench run is measured, and IR is also analysed once on the BIST run's activity.
To spread the BIST current, its first step runs banks 0, 2, 4 and 6 (one bank
from each channel) and its second step the odd banks.

Idle standard-cell power must be at most 15% of the workload's. Release 1.1
aims at 1.0 mW for the idle run (typical corner, measured by the project's
own power script), about 3% of the workload's 33.5 mW. The idle gates above
are the means. What stays clocked while idle is the always-on set with its
share of each tree, the pad-side stretch of each clock up to its gate, and
leakage.

Hot spots are expected where the clock gates and the large clock buffers sit
over active banks and tables, because the gates are placed next to their loads
and not at the root. Straps are added there first. Every strap, via or
clock-buffer change is recorded with the worst IR drop and the hot spots before
and after it, with timing still closed.

Timing budgets
--------------

Setup uncertainty is 3% of the period and hold uncertainty 50 ps. Setup and
hold are checked at the slow corner (1.08 V, 125 C) and at the fast corner,
with a 5% derate for on-chip variation. Every output drives a 5 pF board load,
and every input is driven like an ``sg13g2_buf_8``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Clock
   * - ``host_data[7:0]``, ``host_valid``
     - input delay 9.0 ns max, 0 min
     - ``host_clk``
   * - ``host_ready``
     - output delay 10.0 ns
     - ``host_clk``
   * - ``src_data[7:0]``, ``src_latch``, ``src_enable``
     - output delay 5.0 ns
     - ``core_clk``
   * - ``gate_start``, ``gate_step``, ``gate_enable``
     - output delay 5.5 ns
     - ``core_clk``

Output registers
~~~~~~~~~~~~~~~~

The gate controls have the tightest budget. Their path starts at the clock pad
and ends at the output pad, with 5 pF on its outside pin.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - ``core_clk`` period
     - 11.765
   * - setup uncertainty (3%)
     - -0.353
   * - output delay
     - -5.500
   * - left for the path inside the chip
     - 5.912
   * - the same without the 5% derate (5.912 / 1.05)
     - 5.630
   * - clock pad, rising arc
     - -0.16
   * - clock to output of the register, into the pad
     - -0.53
   * - 16 mA output pad into 5 pF
     - -3.42
   * - clock pad to the output registers
     - 1.52

The same sum with the source bus's 5.0 ns budget leaves 2.0 ns. Both are well
below the insertion delay of the core tree, which may reach 3.5 ns from the pad.
The north output registers (``gate_start``, ``gate_step``, ``gate_enable``,
``src_data``, ``src_latch``, ``src_enable`` and the ``src_clk`` divider) are
therefore clocked from an early branch that leaves the clock pad directly, and
they are listed as offset registers for the clock tree. Keeping the ``src_clk``
divider on the same branch keeps ``src_clk`` aligned with ``src_data`` at the
pads. Paths from the core into these registers lose the difference between the
two latencies, about 2 ns of the cycle.

With the same pad and register arcs (4.11 ns), ``host_ready`` leaves
(20 - 0.6 - 10.0) / 1.05 - 4.11 = 4.84 ns for the ``host_clk`` tree. That tree
is small and needs no early branch. The host inputs have 20 - 0.6 - 9.0 =
10.4 ns for the input pad and the register behind it.

Memory reads
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to data, slow (ns)
     - With 5% derate (ns)
     - Left of 11.412 ns
   * - 2048x64 state bank
     - 9.0
     - 9.45
     - 1.96
   * - 512x64 waveform table
     - 6.4
     - 6.72
     - 4.69
   * - 512x32 ring, read port
     - 6.6
     - 6.93
     - 4.48

The bank leaves under 2 ns for the wire and the capturing register's setup, so
its read data is registered right at the macro with no logic in between, and
the macro's clock must not arrive later than the clock of that register. The
tables and the ring are registered at the macro the same way, which makes every
macro read take two cycles.

Match stages
~~~~~~~~~~~~

The window match compares the pair's row and pair column with all 40
rectangles (four 7-bit comparisons per slot) and then picks the highest hit and
its fields. The newest select works on groups of eight slots, with a priority
over the groups beside it, so that its depth does not grow with the slot count
(a plain priority chain over 40 slots left 0.68 ns of setup slack at placement,
run 013). It does not depend on the state, so it runs ahead of the state read
and is split into at least two stages, compare and then newest select. The 7 by
7 bit multiplier for the index inside an image window has a stage of its own,
and the target word then takes the ring's two-cycle read. The match takes each
pair early enough that its targets reach merge 1 at E + 3 together with its
state.
