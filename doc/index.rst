onitsha-tcon
============

onitsha-tcon is the timing controller of a 2.13-inch six-color e-paper shelf
label, built as one IHP SG13G2 chip with 11 SRAM macros and 61 pads.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   handoff
   mutants
   release
   release_1_1
