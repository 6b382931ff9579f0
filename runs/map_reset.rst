=====================================================
Map writes under trigger reset, and frozen exceptions
=====================================================

Release 1.2 changes the top's RTL in one line and narrows the frozen check of
the changed partition. The partitions, frozen and changed, are built by the
same stages as in release 1.1, whose stage hashes they keep. The top is built
again from its RTL, and is not yet signed off.

Map port 0 under trigger reset
==============================

Port 0 of each map SRAM took its address from ``cfg_select ? cfg_chan :
lane_chan``, and its chip select and write enable from ``cfg_select`` too.
``cfg_select`` is ``map_select`` of ``trg_cfg``, built from ``access =
req_seen && !started`` of ``trg_cfg_bridge``, and the trigger reset clears
both flops asynchronously. A trigger reset inside the cycle in which a MAP
write is presented to the SRAM therefore moved the address from the written
channel to the channel in slot 0's lane register between clock edges, together
with the select and the write enable. In silicon these cones reach the SRAM's
input registers at different times, so a reset within the setup window of the
latching edge could write the code into another channel's entry. The map is
meant to survive the reset, so that tube would stay mapped to a wrong patch
until power-up.

The address now follows ``lane_valid[0]`` (``lane_valid[0] ? lane_chan :
cfg_chan``). That valid is 0 throughout a MAP access, because RUN is 0, and a
trigger reset keeps it at 0, so the reset can only drop chip select and write
enable. The written entry keeps its old code or takes the new one. The held
address, write data and write flag of the bridge carry no reset.

The history SRAMs were read for the same hazard. Their write address is the
history pointer, which a trigger reset sets to 0, so a write in progress can
be sent to another entry. Nothing that can be read after the reset is
affected: HIST_FILL restarts at 0, reads wait for a new freeze, and every word
that they can return is written after the reset. Writes are off while the
history is frozen, which is when it is read. The history was not changed.

The test
--------

The map SRAM's model reports an error when port 0's address, data or mask
changes between ``clk0`` edges while a write is selected. It judges the select
from 1 ps before the change, since in zero-delay simulation the select and the
address change in one time step, and it arms only after 16 deselected edges,
so that the random power-up state of gate simulation is not judged. The run
``+test=crossings`` then asserts ``trig_rst_n`` 1.25, 5.6 and 10.0 ns into
the access cycle of a MAP write on each of the four links, with another
channel (0x2CA, 0x3CA, 0x0CA, 0x1CA) left in slot 0's lane register by a row
of hits taken with RUN = 1. After each reset it reads back the written entry
(old or new code) and the lane channel's entry (unchanged), and at the end of
the run every entry that the bench has written.

Run ``bench-map-reset-1`` is the bench with this test on the RTL before the
change (``signoff run signoff/trg_top.toml --only design,bench``). The
crossings run failed at its first error, in an older link-2 trial, and with
the error limit raised it reported all twelve new trials::

   %Error: sky130_sram_1kbyte_1rw1r_8x1024_8.v:72: Assertion failed in trg_tb.dut.u_map2.u_ram.u_sram:
     port 0 inputs changed at 60502.400 ns between clk0 edges during a write, addr0 0x04d to 0x000
   [99858000]  u_map0 ... at 99857.500 ns ... addr0 0x02b to 0x2ca
   [103295000] u_map1 ... at 103295.000 ns ... addr0 0x12b to 0x3ca
   [106758000] u_map2 ... at 106757.500 ns ... addr0 0x22b to 0x0ca
   [110195000] u_map3 ... at 110195.000 ns ... addr0 0x32b to 0x1ca

Run ``bench-map-reset-2``, with the change, passed 16 of 16 bench items, and
the four-state check passed. The crossings run simulates 167 us against
149 us before. The sign-off's RTL simulation time of all twelve runs went
from 6.2 s to 6.7 s. The same twelve runs passed from three random starts and
from all ones in Verilator, and the gate simulation of run
``signoff-sector-13`` passed on both netlists of the partition. No gate
simulation of the top has run with the model's check, because the top is not
signed off (below).

What the test does not see:

* Zero-delay simulation shows no setup window, skew or glitch inside a time
  step. A reset exactly on a ``clk0`` edge counts as synchronous, and a change
  of chip select or write enable alone is never reported.
* The read-backs cannot show the fault: the model latches its inputs at the
  edge, so a write never lands in the wrong entry. Only the model's error
  fails the run.
* The bench places the resets from its own clocks, taking the request to rise
  at the ``fab_clk`` edge after the address phase and to cross two flops. With
  another synchronizer depth the resets would fall outside the access cycle
  and the test would pass without testing anything.
* Each link is tested with one written channel, one lane channel and three
  phases away from the cycle's edges.

The frozen partition's exceptions
=================================

The ``[frozen]`` table of ``trg_sector_eco`` excepted ``u_classify/_*_``,
``place*`` and ``u_neighbor/supported*``, which covers every synthesized gate
of ``u_classify`` and every buffer that placement repair put anywhere in the
partition. Its reason covered only the old seed tallies' gates and buffers and
the new flops. The table is now generated by ``scripts/frozen_except.py``
from the list that the ECO stage writes of the cells that it removes, into
``signoff/trg_sector_eco_frozen.toml``: 364 gates of ``u_classify`` and 3
repair buffers by name, and ``u_neighbor/supported*``. The stage's list also
has 11 antenna diodes of the dead nets. The frozen check counts no diode as a
change and fails an exception that matches no change, so the generator leaves
them out. ``make signoff`` compares the committed file with the stage's list.

Run ``frozen-except-probe`` took a copy of the frozen routed database, removed
two listed cells (``u_classify/_1245_``, ``place1236``), one unlisted gate of
``u_classify`` and sized one unlisted buffer up, and ran ``signoff run
signoff/trg_sector_eco.toml --only frozen`` on it::

   FAIL  frozen       5 of 7 items passed, 43 s
           fail placement: 1 changes: u_classify._0912_ (removed)
           fail listed: 366 frozen.except names that match no change: ...
           note: placement: frozen.except allows 2 changes

The old patterns would have passed the unlisted removal. A sized cell is not a
change to this check, and ``cells_resized`` bounds it. An earlier probe with
an antenna diode removed showed that diodes are not counted.

The layout
==========

The build folder was empty at the start, so every level was built again in
one folder at 8 threads: the frozen partition and its ECO by ``make
sector-final``, ``make sector-abstract``, ``make eco-sector`` and ``make
eco-sector-abstract`` at commit 35ede6b (stage hashes as in release 1.1), and
the top by ``make top-final`` at 86a70ed, side by side.

Run ``signoff-sector-13`` (``signoff run signoff/trg_sector.toml -j 6``) gave
SIGNOFF PASS on the rebuilt partition, 29 checks, with release 1.1's figures:
setup +0.108 ns, hold +0.039 ns, 24.984 mW, 29,219 cells after synthesis. The
ECO stages took 277 minutes (18:29 to 23:06) beside the top's route.

Run ``top-route-9`` is the top's rebuild. Global routing had no overflow. The
router's first detailed route ended clean, and antenna checks after it found
139, then 17, then 3 nets, so it repaired and routed three times more. Each
round's tail was long, with stubborn met1 shorts at 1 to 6 violations for up
to 30 iterations, and the stage took 3 hours 35 minutes (18:37 to 22:12),
against 30 minutes for release 1.1's top. It ended with 0 violations and one
antenna net::

   Net: strip_west_foot_1281_out
     Pin:   strip_west_band_outer_1282/A (sky130_fd_sc_hd__buf_4)
       Layer: met1
         Partial area ratio:  943.11
         Required ratio:  400.00 (Side area) (VIOLATED)

A clean-up stage after the route (``make top-route-clean``,
``flow/trg_top/route_clean.tcl``) was added for the last violations and
antenna nets. Its three antenna rounds each added a diode and routed the net
again from new guides, and the net stayed at the same ratio. The required
ratio of 400 shows that no diode is counted on the met1 piece: the diodes
reach it only through met2. The stage fails, so ``make top-final`` stops
there, and ``trg_top``, ``trg_top_eco``, flat timing and the top's own checks
have not run on the current RTL. ``signoff/pending`` lists this as
``top-rebuild``.

Not tried for lack of time: a diode placed beside the buffer's input and
joined on met1, a repeater that splits the met1 run, or routing that net
above met1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``make-signoff-12``)
     - release 1.2
   * - port-0 address under trigger reset
     - moves to the lane channel
     - held at the written channel
   * - top route stage
     - 30 minutes, 0 violations, 0 antenna nets
     - 215 minutes, 0 violations, 1 antenna net (``top-route-9``)
   * - trg_top, trg_top_eco
     - SIGNOFF PASS
     - not run
   * - trg_sector
     - SIGNOFF PASS, +0.108 ns, +0.039 ns
     - SIGNOFF PASS, +0.108 ns, +0.039 ns (``signoff-sector-13``)
   * - frozen exceptions of trg_sector_eco
     - every gate of ``u_classify``, every ``place*`` buffer
     - 367 cells by name and the new flops

Run ``signoff-sector-eco-13`` (``signoff run signoff/trg_sector_eco.toml``
after ``make eco-frozen-check`` passed) gave SIGNOFF PASS, 30 checks, on the
rebuilt ECO partition with the exceptions by name: frozen passed with 367
changes allowed under placement and 48 under the clock tree; 1,236 cells
added, 367 removed, 41 sized, 0 moved, 19,018 nets rerouted; setup
+0.057 ns, hold +0.042 ns, 25.518 mW, as in release 1.1.
