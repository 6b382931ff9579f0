=======================
First layout of trg_top
=======================

Runs ``top-grt-1`` and ``top-grt-2`` (commit 9ea6d5d, 4 threads), with the
partition's clock-tree abstract as its view. The SRAMs have a typical view only,
so every top figure is an estimate.

The first floorplan gave band B channels of 50 um and put the west history SRAM
against the west edge. Global routing overflowed by 2,030 over ``u_sector0`` and
the west history SRAM, because the bus to the north-west partition, the trigger
word and the AHB traffic all had to pass one 51 um channel under ``u_sector0``.
We widened the band B channels to 80 um and lined the west history SRAM up with
the array's west edge, so that the west side strip runs on down through band B.
The die grew 54 um taller and the overflow went to zero.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - trig_clk WNS
     - fab_clk WNS
     - crossing bounds
     - hold at ff
   * - placement
     - 11,861
     - +1.06
     - +3.97
     - +4.38
     - ideal clocks
   * - clock tree
     - 12,324
     - +0.83
     - +3.70
     - +4.34
     - -0.03
   * - global route
     - 13,131
     - +0.80
     - +2.99
     - +4.27
     - -0.22

An earlier placement had the crossing group at -2.29 ns, on ``ahb_hrdata`` only:
HRDATA of a bridge read came straight from the trigger-domain response register,
so the 10 ns crossing bound also held the 10 ns AHB output delay. ``trg_ahb``
now copies the response into a fabric register first (commit 5f23ec3).

Open: the clock tree is the stock one. Hold misses by 0.22 ns into
``u_sector0/scan_in[0]``, and an earlier tree put the gated link registers
0.59 ns after the mean arrival at ff.
