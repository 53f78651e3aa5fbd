Release 1.0
===========

Release 1.0 of onitsha-tcon is commit 34a7c35 of the repository.

What the chip is
----------------

onitsha-tcon is the timing controller of a 2.13-inch six-color e-paper shelf
label. It takes pixel updates from a host over an 8-bit link at 50 MHz.
It keeps 32 bits of state for each of the panel's 30,500 pixels in eight SRAM
banks. It runs every changing pixel through a 64-frame waveform under a
DC-balance limit, with up to 40 windows in use at once, and streams the drive
levels to the panel's source and gate drivers. It is one flat IHP SG13G2 chip
with 11 SRAM macros and 61 pads on a 3,880 um square die, clocked at 85 MHz.
It has four scan chains, each reached through its own scan pin, and a memory
BIST that runs March C- on all eleven macros.

Figures
-------

All from run 015, ``make signoff`` as one call from a clean clone of 34a7c35,
which rebuilt the chip from the sources and gave SIGNOFF PASS (29 checks,
DRC, LVS and lock included). The project's own checks passed on the same
build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Frame time of the workload
     - 15,250 core cycles (limit 15,250)
   * - Memory BIST
     - 46,087 cycles (limit 50,000)
   * - Standard cells at synthesis
     - 28,505 as the sign-off counts them
   * - Standard-cell area, routed
     - 801,693 um2, 51.9% of the core with the macros
   * - Setup and hold, func, shift and bist modes, slow, typical and fast
       corners
     - +0.909 ns setup, +0.072 ns hold, 54 of 54 items
   * - core_clk insertion delay
     - 3.044 ns (limit 3.5)
   * - Power from the core supply, power-virus run
     - 51.16 mW, the highest of the 12 bench runs
   * - Static IR at 1.25 times the virus power
     - 2.704 mV on VDD, 2.634 mV on VSS (limit 24 mV)
   * - Scan shift through every chain, routed netlist
     - 8,412 of 8,412 bits
   * - DRC and LVS of the GDS
     - clean: 0 markers counted; 221,285 instances and 40,962 nets, no open
       or short
   * - Coverage, lines and branches
     - 99.6% and 99.0%
   * - Mutants caught, pin-level bench
     - 26 of 30 over all modules, 18 of 20 in control logic

The release bars
----------------

``signoff run --release`` ran on the build of run 015 and gave:

.. code-block:: text

   SIGNOFF PASS onitsha_tcon: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release only the pin-level bench counts for coverage and mutants:
99.6% of lines and 99.0% of branches, and 26 of 30 and 18 of 20 mutants. The
record check found the run's figures equal to ``runs/signoff.csv``. The
sign-off notes that it does not run the kit's extra DRC rules at a release
of over 10,000 cells.

Open items
----------

- Six mutants survive the pin-level bench. Five of them are caught by the
  probe bench, which reaches inside the chip and does not count at a
  release. The reasons why none shows at the pins are argued from the code
  and are not proofs (the mutants page as of commit e2c3102; the page now
  covers the current draw).
- The bench's 12 runs take 45 to 59 s together in the sign-off's build, over
  the 40 s that the sign-off asks for.
- 6 of the 26,895 compare points of the routed netlist against the RTL rest
  on 20,000 random cycles rather than a proof.
- The ``images`` run draws more standard-cell power than the virus (36.11
  against 33.74 mW), and IR is analysed on the virus and BIST runs only.
- No scan test patterns or fault coverage come with the chip; the chains
  are checked by shifting.
- A noise warning of the router on the ``test_mode`` net was not examined.

The hand-off notes (:doc:`handoff`) list every limitation with its run.
