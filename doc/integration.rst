=================
Integration notes
=================

Pomeroy-TRG is delivered as one hard block, ``trg_top``, routed on met1 to
met5. It contains four placed copies of the hardened partition ``trg_sector``
and six SRAM macros. The ports, registers and reset rules are in the interface
description, and the function and floorplan in the specification.

Views
=====

``make handoff`` collects the views of both levels under ``build/handoff``. The
partition views are needed with the top, because the top netlist instantiates
the partition and flat timing reads both levels. Each Liberty view is written in
a session that loads its corner alone.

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

The views are those of the design with the late change, as in release 1.0
(commit 31e8fa3) and release 1.1, which make the change with the same ECO
stages: ``make handoff`` takes every view from its databases once the change
is built.
The changed partition keeps its outline, pins and pin order, and the top keeps
its die, pins and clock tree, so the block's footprint and ports are those of
the frozen design. Both levels of the changed design passed sign-off and the
release bars (``make-signoff-7``).

The SDC of each mode is written from the routed database of its level. Its
port budgets count from a register clock pin near the mean clock arrival
(``-reference_pin``), so the file needs no other script.

The SRAMs have a typical Liberty view only. Sign-off derates them by 10%, and
all timing and power figures that rest on them, the Liberty views of the top
included, are estimates.

Ports
=====

The top's ports, their edges and their budgets are listed in the interface
description, section Top ports. They are the budgets of
``constraints/trg_top_func.sdc`` and ``constraints/trg_top_shift.sdc``, which
are also the SDC of the views.

* Port budgets count from the mean clock arrival at the port registers. Inputs
  assume a ``sky130_fd_sc_hd__buf_4`` driver and outputs a 10 fF load.
* ``trig_rst_n`` has no port delay. Its path from the port to the reset
  synchronizers is bounded at 10 ns in both modes and has no hold check,
  because a late release only costs the synchronizer one more cycle.
* ``scan_in`` has its setup budget in ``shift`` mode only. In ``func`` mode
  ``scan_en`` is low and no flop captures it, so sign-off drops its setup there
  and keeps its hold check. ``make check-scan-inputs`` shows on both routed
  databases that every scan input reaches only scan data pins enabled by
  ``scan_en``.

The partition's ports are inside the block. Their budgets are set by
``constraints/trg_sector_func.sdc`` and ``constraints/trg_sector_shift.sdc``,
which go with the partition's views, and are listed with each port in the
interface description, section Partition ports. The specification, section
Partition port budgets, derives them from the split of the 12.5 ns cycle
between the top's band B and side strips and the partition, and from the hold
split of the exchange between partitions. Flat timing of both levels times the
real paths across the boundary.

Clocks and resets
=================

* ``trig_clk`` (80 MHz, south edge) and ``fab_clk`` (50 MHz, west edge) are
  asynchronous to each other and need no phase relation. Both run at 20 MHz in
  scan shift.
* ``trig_rst_n`` and ``fab_rst_n`` are active low and may assert at any time.
* ``trig_rst_n`` may also be released at any time. It is synchronized inside
  the block, so the chip needs no synchronizer for it.
* ``fab_rst_n`` is the AHB-Lite bus reset. The chip must release it
  synchronously to ``fab_clk``, on the same edge as the AHB manager's reset,
  and it must reach the port within 10 ns of that edge, counted like the AHB
  input budgets. The fabric flops behind the AHB port take it without a
  synchronizer, so the block leaves reset with the manager and takes a
  transfer at the first edge after the release. The manager needs no idle cycles after
  the reset.
* ``trig_rst_n`` must last at least 32 ``trig_clk`` cycles and ``fab_rst_n``
  at least 8 ``fab_clk`` cycles, with both clocks running. The interface
  description derives both.

The ``trig_clk`` tree has a placed trunk to the four partition clock pins and
delay cells ahead of the top's own tree, so that the top's registers meet the
partitions' internal insertion delay. Flat timing of the changed design in
``make-signoff-7`` gave these arrivals at the registers, in ns. They rest on the
SRAMs' typical view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, mean (min to max)
     - SRAM clock pins, mean
     - partitions, mean (min to max)
     - skew between partition means
   * - ss 1.60 V 100 C
     - 5.126 (4.698 to 5.337)
     - 4.031
     - 5.341 (5.127 to 5.526)
     - 0.209
   * - ff 1.95 V -40 C
     - 1.976 (1.769 to 2.065)
     - 1.551
     - 2.030 (1.927 to 2.096)
     - 0.073

Flat timing
===========

``make flat-timing`` times both levels together on their sign-off outputs. One
OpenSTA session for each mode (``func``, ``shift``) and corner (ss for setup,
ff for hold, both checked in each) links ``trg_top`` to the routed netlists of
both levels, so every ``u_sectorN`` is timed on its own cells. It reads the top
SPEF of the corner, then the partition SPEF once for each instance with
``read_spef -path u_sectorN``, and the top SDC of the mode with the clocks
propagated.

Each run reports the worst slack of all paths and of the paths that cross a
partition boundary (top to partition, partition to top, ring and polar buses),
the ``trig_clk`` insertion delay at the top's registers, the SRAM clock pins and
each partition's registers, and the skew between the partitions. It fails on a
negative slack, a net with no or partial parasitics, a SPEF name that the
netlist does not hold, or a missing input. Reports go to ``build/flat_timing``.

* The top SPEF must be read before the partition SPEFs. In the other order
  OpenSTA drops the top's part of every net that crosses a partition pin, and
  those nets still count as annotated.
* A net must not carry the name of an instance, since OpenSTA then reads the
  net's SPEF nodes as pins of that instance.
* In the flat run the port delays of the top SDC count from the mean clock
  arrival of all registers, partitions included, while the top's own sign-off
  counts the top's registers alone. The two agree while the tree is balanced.

Keep-out
========

The process monitor's area is 150 x 150 um, centered 40% of the die width from
the east edge and 35% of the die height from the south. The block has no cells
there and no shapes on met1 to met4. Only met5 of the top may cross it. Its
position follows from the final die size by the rule above.

Power
=====

The block has one supply, the nets ``VDD`` and ``VSS``, at 1.80 V nominal. It
is signed off at ss 1.60 V and ff 1.95 V. The SRAMs' supply pins
(``vccd1``, ``vssd1``) are joined to these nets inside the block. The block's
power pins are the met5 straps of its grid.

Static IR drop is limited to 3% per rail inside the block, shared as 1.5% from
the top's pins to the partition pins and SRAM rings, and 1.5% inside the
partitions. The analysis takes 6 mW for each SRAM and feeds each rail at every
top-level strap, because the chip's bump plan is not given. For the changed
design in run ``make-signoff-7`` the drop was 0.044% in the top plus 0.030% in
the partitions on ``VDD``, and 0.048% plus 0.052% on ``VSS``. The workload drew
179.1 mW at typical (176.9 mW before the change). The chip grid's own drop up to the block's pins comes on
top of the 3%.

Scan
====

The top has eight mux-D chains on ``scan_in[7:0]`` and ``scan_out[7:0]`` at
the east edge. Chains 0 to 6 are clocked by ``trig_clk`` and include the
partitions' chains, and chain 7 is clocked by ``fab_clk``. Shift runs with
``test_mode`` = 1 and ``scan_en`` = 1. ``test_mode`` bypasses the trigger
reset synchronizers and opens the clock gates. ``fab_rst_n`` reaches the
fabric flops directly in every mode. Both reset ports therefore control the
flops in scan and must be held high during shift and capture. Synchronizer
flops are not on any chain. The chain lengths are given in the scan report of
the top.


What the chip must provide
==========================

* ``trig_clk`` at 12.5 ns (80 MHz) on the south edge and ``fab_clk`` at 20 ns
  (50 MHz) on the west edge, asynchronous to each other, both at 50 ns
  (20 MHz) in scan shift.
* ``trig_rst_n`` low for at least 32 ``trig_clk`` cycles, asserted and released
  at any time.
* ``fab_rst_n`` low for at least 8 ``fab_clk`` cycles, released on the
  ``fab_clk`` edge that releases the AHB manager and reaching the port within
  10 ns of that edge.
* Both clocks running continuously.
* One supply at 1.80 V nominal, joined to every met5 strap of ``VDD`` and
  ``VSS``. The drop of the chip's grid up to those straps is the chip's own
  budget.
* ``scan_en`` and ``test_mode`` tied or driven low in functional use. For scan
  both are 1, and both reset ports are held high during shift and capture.
* The process monitor in the keep-out, which the block leaves free of cells
  and of shapes on met1 to met4. Only the block's met5 crosses it.
* Inputs driven as by a ``sky130_fd_sc_hd__buf_4`` and outputs loaded with
  10 fF, which the budgets assume, and port timing within the budgets of the
  interface description.
