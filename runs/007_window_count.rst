Window count against the cell target
====================================

At the first synthesis (run 001) the full RTL with the planned 32 windows
gave 29,299 standard cells, within 3% of the planned 30,000, and
``WINDOW_COUNT`` stayed at 32. Later RTL changes (bounded charge-table read
ports, clock gates open in reset, the pipeline control rewrite) brought the
count down. Trial syntheses of the present RTL, at commit 3bc3ade:

.. list-table::
   :header-rows: 1

   * - WINDOW_COUNT
     - Standard cells
     - Flip-flops
     - Logic cells (buffers and ties aside)
   * - 24
     - 23,977
     - 6,617
     - 22,109
   * - 32
     - 26,277
     - 7,250
     - 24,187
   * - 40
     - 28,594
     - 7,882
     - 26,200

Each window costs about 290 cells. Today 40 windows would come nearest the
30,000 cells. We kept 32, the count that the product's function list gives
for concurrent update windows and that the power-virus run exercises, and
list the choice as open until the outline is frozen.
