Crossings, scan ends and the frozen outline
===========================================

The sign-off runs on the routed chip of the frozen outline (builds at
commits 9391303 to 084bc72) found three faults that only the routed netlist
shows. Each was fixed at its cause.

scan_out in functional mode
---------------------------

.. code-block:: text

   ERROR power  the workload test=virus fails on the final netlist:
         BENCH FAIL cycle 49: functional mode with scan_out 4

The interface keeps ``scan_out`` low outside scan shift, as the RTL ties it,
but the routed chains drove the pads from their last flops. Each chain now
reaches its pad through an AND gate with ``scan_en`` (commit bd6c071), and
the bound on ``scan_out`` in functional and BIST modes, which then matched no
path, went (commit 084bc72).

Reset pads in functional mode
-----------------------------

.. code-block:: text

   FAIL  crossings  reset/core_rst_n: core_rst_n to u_core.u_mbist.address[0]:
         stage 1 of 2 ... and 1039 more

Synthesis had merged the test-mode bypass of each reset synchronizer with the
synchronizer's own clear. For the ring's reset it built
``(test_mode | synced_n) & rst_in_n``, which equals the multiplexer only
because the pad also clears ``synced_n``. Through such gates the reset pads
reached about 1,100 registers' clears in functional mode. The bypass is now a
kit multiplexer that synthesis keeps (commit be53ce4), and the pad reaches
only the synchronizers.

A chain from a synchronizer into its lockup latch
-------------------------------------------------

.. code-block:: text

   FAIL  crossings  synchroniser/u_core.u_ring.write_gray: u_core.u_ring.free_gray[7]
         to u_core.u_ring.g_free_sync[7].u_sync.meta: stage 1 of 2 ... feeds scan_lockup_0

Chain 0 changed from host_clk to core_clk right behind a free-pointer
synchronizer's first stage. Each chain segment that ends where the clock
changes now ends on a flop that is no first stage (commit 084bc72).

After the fixes the crossings and exceptions checks pass on the routed chip.

Outline
-------

The outline was frozen at a 3,860 um square die (commit 9391303), derived in
the specification's floorplan section from the routed chip's 0.733 mm2 of
standard cells and the 4.384 mm2 of macros at 52% utilization. On the build of
commit 084bc72 the project's own checks give:

.. code-block:: text

   PASS check-scan-shift: 4 chains of 1813, 1813, 1812, 1812 flops, 7764 of 7764 bits right at scan_out
   PASS check-reset-x: 9 control outputs, 0 of 288000 samples unknown over 16000 core cycles after reset
   PASS check-utilization: 52.0% of the core under cells and macros (plan 52%, band 49% to 55%)
   PASS check-insertion: core_clk insertion at most 3.138 ns, limit 3.5 ns
        (main tree 2.787 to 3.138 ns over 7140 pins, early branch 0.622 to 1.470 ns over 14)

Each check's bad inputs failed it as they should. The synthesized netlist has
26,283 standard cells, and the routed chip 37,294 (737,334 um2) without
fillers.
