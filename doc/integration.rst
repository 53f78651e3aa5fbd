Integration
===========

onitsha-tcon sits on the label's board between the host processor and the
panel. The host writes packets over an 8-bit link with a forwarded clock on the
south side, and the chip drives the panel's source and gate drivers from the
north side. The clocks and resets enter on the west side and the test pins on
the east. The die is 3,880 um square with 61 pads, as derived in
:doc:`specification` (Floorplan), where the pad order along each side is also
given. Packet formats and pin timing are in :doc:`interface`.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Feeds
   * - VDD, VSS
     - six pairs, two each on the north and south sides, one each on the
       east and west sides
     - 1.2 V
     - core logic and SRAMs
   * - IOVDD, IOVSS
     - four pairs, one on each side
     - 3.3 V
     - pad drivers and receivers

Every supply pad must be connected, because the core's power grid and its IR
budget count on all six core pairs. Signal pads switch between IOVSS and IOVDD
on the board side.

.. list-table::
   :header-rows: 1

   * - Activity
     - Core supply power
     - Pad cells
   * - sustained back-to-back frames (``workload``)
     - 40.39 mW
     - 2.11 mW
   * - idle, ``core_clk`` running (``idle``)
     - 0.73 mW
     - 0.03 mW
   * - power virus (``virus``)
     - 52.07 mW
     - 1.97 mW
   * - memory BIST (``bist``)
     - 47.44 mW
     - 0.03 mW

The figures are the power of each bench run over its window of steady
activity at the typical corner (run 023, release 1.1's layout of 0973e1c). Pad cells is the pads' own power by
their Liberty views, which does not split it between the 1.2 V and 3.3 V
supplies and leaves out the board's 5 pF loads, so it is no estimate of the
I/O supply's current.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Source
   * - ``core_clk``
     - west side, north end
     - 85 MHz (11.765 ns)
     - board oscillator
   * - ``host_clk``
     - west side, south end
     - 50 MHz (20 ns)
     - forwarded by the host with ``host_data`` and ``host_valid``

The two clocks are asynchronous to each other. ``core_clk`` keeps running while
the label idles. The chip stops its own clocks when nothing is to be done:
the unit gates stop the pixel pipeline, banks and tables when no frame is due,
and an idle gate at the root of each clock tree stops everything but a small
always-on set once the parser, scheduler and row output have been at rest
for 8 core cycles (4 host cycles on the host side). A word from the host wakes
the core with no extra latency, so the board needs to do nothing to wake
the chip. Two board rules keep the idle power low and the gates safe:
``host_rst_n`` must be released before the label idles, because a held host
reset keeps the core clocked, and ``test_mode`` changes only while
``core_clk`` is stopped or ``core_rst_n`` is low. ``src_clk`` is made on the
falling edge of ``core_clk``, so the duty cycle of ``core_clk`` sets where the
``src_clk`` edges fall inside each ``src_data`` byte. Scan shift runs both
clocks at 20 MHz.

Reset and start-up
------------------

At power-up the board holds ``core_rst_n`` and ``host_rst_n`` low together,
with both clocks running, for at least two cycles of each clock. Only this
reset clears the target ring's pointers. After the pads rise, each domain
leaves reset two edges of its own clock later. The core then writes the
initial state into every pixel (15,250 core cycles, about 179 us, with no panel
output) and flushes the ring, and ``host_ready`` rises.

The host then sends a waveform load, because frames stay blocked until a
complete load has been received, and writes ``band``, ``charge_limit`` and
``frame_period`` where the reset values do not suit the panel. Windows can
follow at once.

Either reset can also be asserted alone, for example when the host restarts.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``host_rst_n`` alone
     - The link's partly received word is lost and ``host_ready`` is low. The
       core abandons the packet being parsed, drops staged image windows and
       discards the words in the ring. The frame that is running finishes.
   * - ``core_rst_n`` alone
     - Windows, registers, waveform tables and the frame in progress are
       lost, and ``host_ready`` falls within three host cycles. The core
       clears every pixel and flushes the ring, and the host must send a new
       waveform load.
   * - both together
     - Power-on reset as above.

In both single-domain cases ``host_ready`` rises again only once the flush has
been acknowledged, and the first byte sent after that starts a new packet. The
exact behaviour is given in :doc:`interface` (Resets).

Panel connection
----------------

The panel pads are on the north side, with the gate-driver controls at its
west end.

.. list-table::
   :header-rows: 1

   * - Pin
     - Panel input
     - Activity
   * - ``src_data[7:0]``
     - source-driver data, four 2-bit levels a byte
     - 64 bytes a row, one per core cycle
   * - ``src_clk``
     - source-driver shift clock
     - 42.5 MHz during bursts, low between them
   * - ``src_latch``
     - source-driver latch
     - one-cycle pulse after each burst
   * - ``src_enable``
     - source-driver output enable
     - high while a frame is driven
   * - ``gate_start``
     - gate-driver start
     - one-cycle pulse with the first row of a frame
   * - ``gate_step``
     - gate-driver shift
     - one-cycle pulse with each row
   * - ``gate_enable``
     - gate-driver enable
     - high while a frame is driven

The source drivers must sample ``src_data`` on both edges of ``src_clk``. Each
burst starts with a rising edge and ends with ``src_clk`` low. A row of 250
pixels is padded to 256 pixel slots, and the last six slots are zeros. Rows
follow every 125 core cycles (1.47 us), and a frame of 122 rows takes 15,250
cycles (179.4 us). Frames start at the programmed ``frame_period``, with the
exceptions that the interface specification gives under Pixel behaviour.

Host connection
---------------

The host pads are on the south side, and ``host_clk`` enters at the south end
of the west side next to them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Use
   * - ``host_data[7:0]``
     - in
     - link byte, launched by the host from ``host_clk``
   * - ``host_valid``
     - in
     - ``host_data`` holds a byte
   * - ``host_ready``
     - out
     - the chip accepts a byte at the next rising edge

A byte moves at each rising edge of ``host_clk`` at which ``host_valid`` and
``host_ready`` are both high, so the link carries up to 50 M bytes/s. The board
must meet the input and output delays given in :doc:`specification` (Timing
budgets).

Test pins
---------

The test pins are on the east side. In normal use ``test_mode`` and
``scan_en`` are tied low on the board. ``scan_in[3:0]`` and ``bist_start`` are
tied low or taken to test points, and ``scan_out[3:0]``, ``bist_done`` and
``bist_fail`` can be left open or taken to test points.

The memory BIST can be run on the board if the board can stop ``core_clk``
around each change of ``test_mode``. With both clocks stopped, ``test_mode`` is
raised with ``scan_en`` low, and both clocks are then started at their
functional rates. A rising edge on ``bist_start`` runs March C- on all eleven
macros. ``bist_done`` rises within 50,000 core cycles (0.59 ms), and
``bist_fail`` is high with it if any macro failed. The host must send nothing
while ``test_mode`` is high. BIST overwrites every macro, so the clocks are
stopped again, ``core_rst_n`` is asserted, ``bist_start`` and ``test_mode`` are
taken low, the clocks are started and ``core_rst_n`` is released, and a
waveform load follows before the chip is used again. On a board whose
oscillator cannot be stopped, BIST is for the tester only.

Scan (``test_mode`` and ``scan_en`` high, four chains) is meant for the tester
and is not used on the board.

Board loads
-----------

The chip is timed with 5 pF on every output and with every input driven like
the kit's ``sg13g2_buf_8``. The 5 pF load is above the output pads' Liberty
max_capacitance (2.1 pF) but inside their delay tables, which reach 15 pF. A
trace, connector or flex cable that loads an output with more than 5 pF leaves
less margin than the sign-off assumed, and must be checked against the output
delays. No input may be left floating.

Hand-off views
--------------

The Makefile builds these views from the routed chip.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the whole die with seal ring and fill
   * - LEF
     - abstract of the die with its outline, pads and blockages
   * - Liberty
     - timing model of the chip at its pins
   * - netlist
     - gate-level Verilog of the chip with pads and macros
   * - SPEF
     - parasitics extracted from the routed chip
   * - SDC
     - constraints for the func, shift and bist modes
