============
Window depth
============

We synthesized ``trg_sector`` with the flow's own settings at every window
depth from 6 to 10 (``make sector-synth`` in five copies of commit 7b032cf with
only ``WINDOW_DEPTH`` changed). The count grows by 176 flops a step and nothing
else moves:

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
     - cell area (um2)
   * - 6
     - 35,176
     - 2,332
     - 202,752
   * - 8
     - 35,528
     - 2,684
     - 209,799
   * - 10
     - 35,880
     - 3,036
     - 216,845

Each clock of depth holds eight kept lanes of 7 bits for the own windows and 30
per-clock counts of 4 bits for the mirror windows. Depth 6 comes nearest the
partition's estimate, so the package was set to 6 (commit 4d18345) and the test
cases were generated again. The count lies well above the estimate of 17,000
at every depth because the flow maps for delay: an area mapping of the same RTL
at depth 8 gave 19,439 cells.
