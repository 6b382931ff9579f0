=================
Integration notes
=================

Pomeroy-TRG is delivered as one hard block, ``trg_top``, routed on met1 to
met5. It contains four placed copies of the hardened partition ``trg_sector``
and six SRAM macros. The ports, registers and reset rules are in the interface
description, and the function and floorplan in the specification.

Views
=====

The Makefile builds the views of both levels. The partition views are needed
with the top, because the top netlist instantiates the partition and flat
timing reads both levels.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - ``trg_top``
     - ``trg_sector``
   * - GDS
     - whole block, partitions and SRAMs included
     - one, placed four times
   * - LEF
     - outline, pins and routing obstructions
     - outline, pins, met1 to met4 obstructions
   * - Liberty
     - ss, tt and ff
     - ss, tt and ff
   * - netlist
     - final, with scan
     - final, with scan
   * - SPEF
     - one per extraction corner
     - one per extraction corner
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``, with the partition port budgets

The SRAMs have a typical Liberty view only. Sign-off derates them by 10%, and
all timing and power figures that rest on them, the Liberty views of the top
included, are estimates.

Clocks and resets
=================

* ``trig_clk`` (80 MHz, south edge) and ``fab_clk`` (50 MHz, west edge) are
  asynchronous to each other and need no phase relation. Both run at 20 MHz in
  scan shift.
* ``trig_rst_n`` and ``fab_rst_n`` are active low. They may assert at any
  time and are synchronized inside the block, so the chip needs no reset
  synchronizer of its own.
* ``trig_rst_n`` must last at least 32 ``trig_clk`` cycles and ``fab_rst_n``
  at least 8 ``fab_clk`` cycles, with both clocks running. The interface
  description derives both.
* The AHB manager must stay idle for the first three ``fab_clk`` edges after
  ``fab_rst_n`` rises. The block's own reset synchronizer still holds its AHB
  logic then, and a transfer taken there is ignored with OKAY, because a
  subordinate must answer IDLE with a zero-wait OKAY and cannot stall it. A
  manager released by the same reset through a synchronizer of three flops
  meets this.
* Port budgets count from the mean clock arrival at the port registers. Inputs
  assume a ``sky130_fd_sc_hd__buf_4`` driver and outputs a 10 fF load.

Keep-out
========

The process monitor's area is 150 x 150 um, centered 40% of the die width from
the east edge and 35% of the die height from the south. The block has no cells
there and no shapes on met1 to met4. Only met5 of the top may cross it. Its
position follows from the final die size by the rule above.

Power
=====

The block's power pins are the met5 straps of its grid. Static IR drop is
limited to 3% per rail inside the block, shared as 1.5% from the top's pins to
the partition pins and SRAM rings, and 1.5% inside the partitions. The
analysis takes 6 mW for each SRAM. The chip grid's own drop up to the block's
pins comes on top of that 3%.

Scan
====

The top has eight mux-D chains on ``scan_in[7:0]`` and ``scan_out[7:0]`` at
the east edge. Chains 0 to 6 are clocked by ``trig_clk`` and include the
partitions' chains, and chain 7 is clocked by ``fab_clk``. Shift runs with
``test_mode`` = 1 and ``scan_en`` = 1. ``test_mode`` bypasses the reset
synchronizers and opens the clock gates, so both reset ports must be held high
during shift and capture. Synchronizer flops are not on any chain. The chain
lengths are given in the scan report of the top.
