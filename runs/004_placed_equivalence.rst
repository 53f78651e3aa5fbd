Equivalence of the placed scan netlist with the RTL
===================================================

The netlist written after detailed placement, with the four scan chains,
the lockup latch and the placement buffers in, was checked against the RTL
with ``tools/equiv.sh`` in functional mode (scan_en held low, scan outputs
taken off both sides). Run at commit 76ec938 with the flow's own build.

The first attempt failed in 25 s:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)
   the designs differ at RM_IHPSG13_1P_2048x64_c2_bm_bist.A_BIST_MEN in frame 2;
   suspect cell u_core.u_core_reset.meta$_DFF_PN0_ (sg13g2_sdfrbpq_1)
   leaves: u_pad_scan_en.p2c = 1

The checker treats the pads as boxes, so holding the ``scan_en`` port low did
not reach the scan multiplexers behind the pad, and the reset synchronizer's
first stage took its scan input. The design was right; the job was not.

Fix: the equivalence job holds the core side of the ``scan_en`` pad low in
both the reference and the netlist (``flow/hold_input_pad.py``), keeping the
port constant as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Placed netlist, scan_en held at the port only
     - not equivalent (exit 1), counterexample through the scan path
     - 25 s
   * - Placed netlist, scan_en held behind its pad
     - equivalent (exit 0), certificate accepted
     - 29 s

The failing first run also shows that the job catches a netlist whose scan
path is active in functional mode.
