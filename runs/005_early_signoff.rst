Early sign-off of the placed chip
=================================

``signoff run --early`` on the placed DEF (commit 76ec938, ideal clocks, no
parasitics) checks that every endpoint is constrained in every mode and that
every exception matches something.

.. code-block:: text

   FAIL  constrained  22 of 26 items passed
         fail input_delay/func: 4 inputs have no set_input_delay: scan_in[0] ... scan_in[3]
         fail output_delay/func: 4 outputs have no set_output_delay: scan_out[0] ... scan_out[3]
         (the same in bist)

The scan ports were constrained only in shift mode. Giving them input and
output delays of zero in functional and BIST modes then failed the sdc check,
because the specification gives no budget for them there. They are now
bounded like the BIST status outputs, by a ``set_max_delay`` of one core
period, with the reason written above the lines.

.. code-block:: text

   PASS  sdc          30 of 30 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   figures: timed_endpoints=52106 exceptions=32 excepted_endpoints=7354

Not covered by an early run: parasitics, the clock tree, hold.
