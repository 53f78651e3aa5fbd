The test_mode pad's net: spacing and a buffer near the pad
============================================================

Run 018 read the repair's noise estimate on the 1.1 layout: switching
neighbours could move the net from the ``test_mode`` pad's inner pin,
805 um long to a ``buf_1`` that the repair had put in for load, by 0.69 of
the supply. ``test_mode`` selects the reset pads over the synchronized
resets in ``reset_sync``, so a glitch in the two cycles of a reset's release
could free part of the core a cycle early. This run tried the two cures that
the estimate names and that the floorplan allows. Three builds, each with
``make gds`` from the sources in a build folder of its own, on one machine
with the flow's four threads:

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - The pad's net after routing
     - Noise estimate after routing
     - Setup / hold (flow's report)
   * - A: as run 019
     - 510818c
     - 805 um, pad to a ``buf_1`` at (3320.6, 1028.2)
     - 0.69 of the supply on this net
     - +0.661 / +0.086 ns
   * - B: triple spacing on the pad's net
     - 510818c with the spacing rule
     - 765 um, pad to a ``buf_1``
     - 0.72 of the supply on this net
     - +0.661 / +0.085 ns
   * - C: a ``buf_8`` near the pad, and the spacing of B
     - 17f5391
     - 612 um of wire, pad to the ``buf_8`` at (3513.60, 1028.16)
     - no net flagged
     - +0.645 / +0.090 ns

The pad sits on the east edge at y = 424 um, beside bank 4, which covers the
core from y = 359 to 986 um right up to its east edge. With the bank's 40 um
halo, the free site nearest to the pad's pin is in the first row above the
bank, 620 um of wire from the pin, and that is where the repair had put its
``buf_1`` too. No buffer can sit closer without moving the pad or the bank,
and both are fixed (the pad table of the interface and the floorplan).

What each step showed:

- B: the spacing rule (three times each layer's own spacing, given before
  global routing) was on the net after routing, but the estimate rose from
  0.69 to 0.72. The estimate does not credit the spacing; the pad, which
  drives like a ``buf_4``, is what holds the wire.
- C: ``flow/pad_buffers.tcl`` puts a ``buf_8`` on the free site nearest to
  the pad's pin before the first global placement, locks it there and marks
  it untouchable, so that the pad drives only that buffer and the repairs
  buffer the rest from a strong cell. No net ahead of a set or reset pin is
  flagged after global or detailed routing. The clock tree step still
  flags eight nets of the core reset's tree (0.72), as it flagged five in A
  (0.71); the repairs after global routing buffer them, and neither routing
  step flags them again.

The spacing rule stays with the buffer: it costs two tracks beside 612 um of
wire and keeps the neighbours off the net that the pad drives. Global
routing ended with one track of overflow on one gcell edge (A: two), and
detailed routing with no markers. Standard cells after routing: 39,952 and
801,551 um2 (A: 39,691 and 800,455 um2, in the flow's report).

Build C is what ``make signoff`` rebuilds from commit 17f5391 (run 021).
Not run on builds A to C: the sign-off and the own checks; the estimate is
the repair's, and no sign-off check judges crosstalk.
