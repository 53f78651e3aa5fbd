Interface
=========

onitsha-tcon drives a 250 x 122 six-color e-paper panel. The host sends packets
over an 8-bit link, and the chip streams drive levels to the panel's source
drivers and pulses its gate drivers. This page gives everything that can be seen
at the pins, so that a testbench can be written from it alone.

Ports
-----

Every signal passes through a pad. Levels are those of the core supply at the pad
cell's inside pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - west
     - (85 MHz)
     - Core clock, 11.765 ns period.
   * - ``core_rst_n``
     - in
     - west
     - async
     - Core domain reset, active low.
   * - ``host_rst_n``
     - in
     - west
     - async
     - Host domain reset, active low.
   * - ``host_clk``
     - in
     - west
     - (50 MHz)
     - Host link clock, forwarded by the host, asynchronous to ``core_clk``.
   * - ``host_data[7:0]``
     - in
     - south
     - host_clk
     - Link byte.
   * - ``host_valid``
     - in
     - south
     - host_clk
     - ``host_data`` holds a byte.
   * - ``host_ready``
     - out
     - south
     - host_clk
     - The chip accepts a byte at the next rising edge.
   * - ``src_data[7:0]``
     - out
     - north
     - core_clk
     - Source-driver bus, four pixels a byte.
   * - ``src_clk``
     - out
     - north
     - core_clk / 2
     - Source-driver shift clock, both edges, runs only during a burst.
   * - ``src_latch``
     - out
     - north
     - core_clk
     - One-cycle pulse after each row burst.
   * - ``src_enable``
     - out
     - north
     - core_clk
     - Source-driver output enable, high while a frame is driven.
   * - ``gate_start``
     - out
     - north
     - core_clk
     - One-cycle pulse with the first row of a frame.
   * - ``gate_step``
     - out
     - north
     - core_clk
     - One-cycle pulse with each row.
   * - ``gate_enable``
     - out
     - north
     - core_clk
     - Gate-driver enable, high while a frame is driven.
   * - ``test_mode``
     - in
     - east
     - static
     - 0 in functional mode, 1 in scan and memory BIST. Changes only while
       ``core_clk`` is stopped or ``core_rst_n`` is low.
   * - ``scan_en``
     - in
     - east
     - static
     - Scan shift enable.
   * - ``scan_in[3:0]``
     - in
     - east
     - core_clk / host_clk
     - Scan chain inputs.
   * - ``scan_out[3:0]``
     - out
     - east
     - core_clk / host_clk
     - Scan chain outputs.
   * - ``bist_start``
     - in
     - east
     - async
     - A rising edge starts the memory BIST (with ``test_mode`` = 1).
   * - ``bist_done``
     - out
     - east
     - core_clk
     - High once the BIST has finished, until the next start or reset.
   * - ``bist_fail``
     - out
     - east
     - core_clk
     - High with ``bist_done`` when any macro failed.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - core_clk 11.765 ns, host_clk 20 ns
   * - shift
     - 1
     - 1
     - core_clk and host_clk 50 ns
   * - bist
     - 1
     - 0
     - core_clk 11.765 ns, host_clk 20 ns

In functional mode ``scan_out`` is low and ``bist_done`` and ``bist_fail`` are low.
The memories are reached through their BIST ports whenever ``test_mode`` is 1,
so functional traffic must not be sent in bist mode.

In shift mode the tester drives ``core_clk`` and ``host_clk`` from one 20 MHz
clock, so both pads get the same period and their rising edges coincide. This
is needed because chain 0 starts with host_clk registers and continues on
core_clk registers. A lockup latch between the two holds the last host_clk bit
while ``host_clk`` is high and passes it on the falling edge, so the first
core_clk register takes it at the next common rising edge, half a period
later. The hop is timed as a synchronous path with both clock trees at every
corner. The two tester channels must therefore run at exactly the same
frequency, while a small phase offset between them only uses up part of that
half period.

Resets
------

Each reset pad is asserted asynchronously and released through a two-flop reset
synchronizer of its own clock. A domain needs two rising edges of its clock
after its pad rises before it leaves reset.

With ``test_mode`` high the reset pads reach the registers directly and the
synchronizers are bypassed, so that a scan shift never resets part of a chain.
In scan and BIST the tester therefore changes the reset pads only while both
clocks are stopped.

Both pads low together (for at least two cycles of each clock) is a power-on
reset. It also clears the target ring's pointers, which no single domain ever
resets.

**Host reset alone.** The link's byte packer is cleared and ``host_ready`` is
low. A partly received word is lost. The core sees the reset through a
synchronizer and flushes the ring: the packet being parsed is abandoned,
staged image windows are dropped (staged fill windows stay staged), and every
word that is in the ring when the flush starts is discarded. Windows of the frame that is running keep their
targets and finish. ``host_ready`` rises only once the host is out of reset
and the flush has been acknowledged, so the first byte that the host sends
after that starts a new packet.

**Core reset alone.** Windows, registers, waveform tables (marked invalid) and
the frame in progress are lost, and ``host_ready`` falls within three host
cycles. Bytes accepted in those cycles land in the ring and are discarded by
the flush that the core runs after its reset. After the release the core
writes the initial state into every pixel in one clearing pass (15,250
cycles, no panel output), flushes the ring, and then raises ``host_ready``
through the same handshake. The pixel state after a core reset is color 0,
idle, charge 0, empty queue. Frames stay blocked until a complete waveform load
has been received.

A host reset that is held low keeps the core clocked at its running power,
because the core waits for the host's flush request. Release ``host_rst_n``
before the label idles.

The testbench checks each reset alone in mid-traffic, and that the first packet
sent once ``host_ready`` rises again is parsed correctly.

Host link
---------

A byte is transferred at every rising edge of ``host_clk`` at which
``host_valid`` and ``host_ready`` are both high. ``host_ready`` changes only
just after a rising edge. Bytes are packed little-endian into 32-bit words: the
first byte of a word goes to bits [7:0]. The host sends whole packets, made of
whole words.

``host_ready`` is high when both domains are out of reset, no flush is pending,
and fewer than 504 of the ring's 512 words are in use. At full rate (one byte
per host cycle) the link carries 12.5 M words per second. ``host_clk`` may run
at any rate up to 50 MHz, and may stop between packets once two rising edges
have followed the last byte.

A word enters the ring at the second rising edge of ``host_clk`` after the
edge that transfers its last byte. The parser takes it at the seventh rising
edge of ``core_clk`` after that write, or at the eighth when the write
pointer's synchronizer misses the first edge: two edges through the
synchronizer, one into the parser's copy of the pointer, one for the read
request, one for the read and one for the register at the ring, and the word
is used at the next edge. This wake latency is the same
whether the chip idles or runs: the core's idle gate opens in the cycle in
which the synchronized write pointer passes the read pointer, so no byte
waits for the gate, and ``host_ready`` depends on the ring's room alone.

Packets
-------

The first word of a packet is its header. Bits [31:28] give the type, and
header bits outside the fields listed below are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Words
     - Header fields
   * - 0
     - nop
     - 1
     - none
   * - 1
     - register write
     - 2
     - [7:0] register address; word 2 is the value
   * - 2
     - fill window
     - 2
     - [2:0] target color; word 2 is the rectangle
   * - 3
     - image window
     - 2 + N
     - [8:0] N, the number of target words; word 2 is the rectangle
   * - 4
     - waveform load
     - 1 + 1024
     - none
   * - 5 to 15
     - reserved
     - 1
     - treated as nop

Packets are executed in the order received. A packet that must wait (a window
while the staged set is full, a load while frames run) holds back every later
packet. After a host reset's flush a window can also wait up to 80 core
cycles, while the fill windows that stay staged close up.

Rectangles
~~~~~~~~~~

A rectangle word holds ``pair0`` in [6:0], ``pair1`` in [14:8], ``row0`` in
[22:16] and ``row1`` in [30:24]. Pair ``c`` covers columns 2c and 2c+1, so a
window always starts on an even column and ends on an odd one. The rectangle is
valid when ``pair0 <= pair1 <= 124`` and ``row0 <= row1 <= 121``. Other bits
are ignored.

Windows
~~~~~~~

A fill window gives every pixel in its rectangle the header's target color. An
image window gives each pixel its own target, from N target words that follow
the rectangle. Pixels of an image window are numbered row by row from its top
left corner, and each word holds eight of them as 4-bit nibbles, pixel 8k+n of
the window in bits [4n+3:4n] of word k. N must equal ceil(W x H / 8), where W
is the window's width in pixels and H its height, and must be at most 240.

Nibble bits [2:0] are the target color, bit 3 is ignored. Colors 0 to 5 are the
panel's six colors (0 white, 1 black, 2 red, 3 yellow, 4 blue, 5 green). Colors
6 and 7 mean "keep": the pixel gets no target from this window.

A window descriptor is dropped, and its target words are skipped, when its
rectangle is invalid, when N is wrong or over 240, or when the waveform tables
are invalid (after a reset, or during or after an unfinished load).

Up to 40 windows take part in a frame, and up to 40 more can be staged while it
runs. They wait in the staged set, which holds 40 of them. The staged set
becomes the active set when the next frame starts, and the active set is
retired when that frame's last pixel has been matched. A window is therefore
offered to every pixel it covers in exactly one frame. An image window is
staged only once all its target words are in the ring.

In a frame, each pixel takes its target from the newest active window (the last
one received) that covers it, and only from that window. A keep nibble of the
newest window means no target, even when an older window gives one.

Register write
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x01
     - ``band``
     - [1:0]
     - 0
     - Temperature band used for waveform lookup
   * - 0x02
     - ``charge_limit``
     - [11:0]
     - 512
     - DC-balance limit L: every pixel's charge stays within -L to +L
   * - 0x03
     - ``frame_period``
     - [23:0]
     - 1,700,000
     - Cycles of core_clk from one frame start to the next

Writes to other addresses are ignored. ``charge_limit`` and ``frame_period``
take effect at once. A frame period below 15,250 gives back-to-back frames;
periods from 15,251 to 15,258 are treated as 15,259, because the pixel pipeline
needs either no gap or a gap of at least nine cycles between frames. A band
write waits like a waveform load (below).

Waveform load
~~~~~~~~~~~~~

The 1,024 words after the header fill both waveform tables: table word a (0 to
511) is {word 2a+1, word 2a}. The level of transition t (0 to 35) in band b at
phase f (0 to 63) is bits [2g+1:2g] of table word {b, t, f[5]}, where g =
f[4:0]. Transition t = 6 x from + to, so the six transitions from a color to
itself are refresh waveforms.

.. list-table::
   :header-rows: 1

   * - Level code
     - Drive
     - Charge step
   * - 0
     - none
     - 0
   * - 1
     - positive
     - +1
   * - 2
     - negative
     - -1
   * - 3
     - none (floating)
     - 0

A load, or a band write, waits until no frame is running, no window is staged
or active, and the last frame ended with no pixel in transition and no queued
target that could start. A queued target that the DC-balance limit holds back
does not delay it. The tables are invalid from the moment the load stops
waiting until its last word is written. A load abandoned while it waits leaves
them valid. The load's words are freed as they are written. After a load or any
band write, also of the band already set, the chip scans the current band's 72
table words to find each transition's peak charge (2,300 to 3,000 cycles), and
no frame starts before the scan ends. A window descriptor that arrives before
the scan ends waits in the parser until it has ended, and so does every packet
behind it. Such a window is not staged yet: a host reset during the scan
abandons it, like any packet being parsed, and the flush discards the packets
behind it. If any pixel has a queued target, one frame then runs so that the
held targets are checked against the new waveforms.

Pixel behaviour
---------------

Each pixel holds a source color (the color shown when its current waveform
started), a target color, a phase (0 to 63), an in-transition flag, a queue of
up to two targets (head and tail), and a signed charge, the sum of the charge
steps applied so far. Transition (s, t) uses waveform 6s + t of the current
band.

A transition (s, t) may start at charge c only if c + P and c + M both lie
within -L to +L, where P and M are the largest and smallest partial sums of
its 64 charge steps (taking the empty sum, 0, into both).

In each frame every pixel is visited once, and the steps below are applied in
order.

1. **Target.** If the pixel has a target x this frame:

   - in transition and x equals the target color: x is dropped;
   - in transition, x equals the source color, phase below 32, and the
     reverse transition (target, source) may start from the present charge:
     the transition is truncated. Source and target swap, the phase restarts at
     0, and the queue is emptied;
   - otherwise x joins the queue: as head if the queue is empty, as tail if
     the tail is empty, else in place of the tail.

2. **Start.** If the pixel is idle, the first queue entry (head, then tail)
   whose transition (source, entry) may start is started: the target color
   becomes that entry, the phase 0, and the entry and every entry ahead of it
   leave the queue, and a tail that remains becomes the head. An idle pixel
   whose queue entries cannot start keeps them.

3. **Drive.** If the pixel is in transition, the level at its phase is sent to
   the panel and its step is added to the charge. The phase then advances; after
   phase 63 the transition ends and the source color becomes the target color.
   An idle pixel is sent level 0.

After the last pixel of a frame, another frame is due when some pixel is in
transition, or has a queued target that may start, or a window is staged.
Frames start at the frame period, and the first frame after a reset starts as
soon as it is due. When no window is staged and only pixels in the last 14
pairs of a frame (row 121, pairs 111 to 124) make the next one due, the next
frame starts 15,259 to 15,264 cycles after it, or at the period if that is
later. It starts 15,264 cycles after it when only pair 124 is due, and one
cycle earlier for each pair by which the leftmost due pair lies further left.
It starts 15,259 cycles after it when that pair is pair 119 or lies further
left. When no frame is due, the clocks of the pixel pipeline, the banks and the
tables stop.

Panel output
------------

A frame sends 122 rows, top row first. Each row is a burst of 64 bytes on
``src_data``, one byte per core cycle: byte k carries pixels 4k to 4k+3 of the
row, pixel 4k in bits [1:0]. Bytes 62 and 63 carry pixels 248 and 249 and then
zeros. ``src_clk`` is low between bursts and toggles in the middle of every
byte of a burst, rising in the middle of byte 0, so the source driver samples
on both edges and every row starts on a rising edge.

With the first byte of a burst on ``src_data`` in core cycle B:

.. list-table::
   :header-rows: 1

   * - Signal
     - Cycles
   * - ``src_data``
     - byte k in cycle B + k, k = 0 to 63; 0 outside bursts
   * - ``src_latch``
     - high in cycle B + 64
   * - ``gate_step``
     - high in cycle B + 65
   * - ``gate_start``
     - high in cycle B + 65 of row 0 only
   * - ``gate_enable``, ``src_enable``
     - high from cycle B + 65 of row 0 through cycle B + 189 of row 121

Rows follow each other every 125 cycles. With a frame period of 15,250 or
less, frames follow back to back and ``gate_start`` pulses every 15,250
cycles, except where only the last 14 pairs make a frame due (Pixel behaviour).

Memory BIST
-----------

With ``test_mode`` high, a rising edge on ``bist_start`` (synchronized to
core_clk) runs March C- on all eleven macros in three steps: four state banks,
then the other four, then both waveform tables with the ring. ``bist_done``
rises within 50,000 core cycles of the synchronized edge. ``bist_fail`` is
valid with it. The macros' contents are lost, so a core reset and a waveform
load must follow before functional use.
