make signoff on the test_mode buffer: an antenna miss at bank 4
================================================================

``make signoff`` ran as one call in a clean clone of commit 17f5391 (run
020's build C, the ``test_mode`` pad buffer and spacing), beside the locked
limits. The build came out equal to build C: the same routed DEF, byte for
byte. The sign-off then failed one check:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net77238 on Metal4 at
           u_core.u_pipeline.u_datapath.u_banks.g_bank[4].u_bank.u_macro/A_BIST_ADDR[8]
           (ratio 212.37, at most 200.00)

The net carries BIST address bit 8 from one driver to banks 4 and 5, which
face each other across the 250 um channel. Its route ran 183 um of Metal2
straight up from bank 4's pin, on the macro's north edge at y = 985.7 um,
before it turned to Metal3 and Metal4 (the routed DEF). The sign-off counts
that Metal2 run against the pin's gate area (ratio 184.6 on Metal2, 212.4
cumulative on Metal4). The router's own check, on the same database and
with its values printed for this net, counts no Metal2 on it and gives 37.0
on Metal4, so neither the antenna repair after global routing nor the one
after detailed routing saw a miss. In run 020's build A, which repeats run
019's layout, the same net leaves bank 4's pin on under 3 um of Metal2 and
climbs at once; the long run came with the routing that moved after the new
buffer went in, on a net that is not the buffer's.

The cure is a diode at the pin. ``flow/eco_timing.tcl`` now puts an
``sg13g2_antennanp`` on the net of each pin listed in
``flow/antenna_diode_pins.txt``, beside the pin, before the ECO's
legalization, and routes the net again. Tried on the same build from the
detailed-routing stage: the diode went to (3145.92, 1028.16), the first
legal site above the bank's halo, and the net now leaves bank 4's pin on
1.3 um of Metal2 and climbs to Metal4. The sign-off's antenna check alone on
that layout (``--only antenna``) passed. Setup and hold after the ECO stayed
at +0.645 / +0.090 ns in the flow's report. Commit 0973e1c carries the
change, and run 022 signs it off from a clean clone.

Checks of this run that had passed before it was stopped: lock, design,
size, structure, crossings, bench, equiv, placement, parasitics, electrical,
slack (54 of 54), corners, constrained, clocks, exceptions, sdc, coverage,
grid, routing, gatesim, macros, power, ir, rtl and mutants. The run was
stopped 58 minutes into the sign-off, while LVS and DRC were still running,
since run 022 rebuilds the layout; the own checks did not run.
