=====================================================
Map writes under trigger reset, and frozen exceptions
=====================================================

Release 1.2 changes the top's RTL in one line and narrows the frozen check of
the changed partition. The partitions, frozen and changed, are built by the
same stages as in release 1.1, whose stage hashes they keep. The top is built
again from its RTL.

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
``signoff-sector-13`` passed on both netlists of the partition. In
``make-signoff-13`` the gate simulation of ``trg_top`` ran ``+test=crossings``
on the synthesized and the routed netlist from four starts each, with the
project's SRAM model and its check, and passed.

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
antenna nets. In its first form, each of three antenna rounds ran
``repair_antennas`` and routed the net again from new guides, and the net
stayed at the same ratio. The net runs 330 um on met1 from
``strip_west_foot_1281`` to ``strip_west_band_outer_1282``, and the diodes
that the repair put 13 um beyond the buffer were joined through met2, so no
diode was on the met1 piece while it is etched (the required ratio of 400 is
the one without a diode).

Run ``top-route-10`` is the clean-up stage at dc61797 on the router's database
of ``top-route-9``. Each pin over the ratio now gets two diodes on free sites
under the net's own wire on the violated layer, nearest the pin, and the net is
routed again. The diodes stood 22 um west of the buffer, under the met1 run,
and the router joined them by a contact to that run. One round ended with 0
routing violations and 0 antenna nets, and the stage took 5 minutes. On a
copy, the same diodes with the net's wires kept were left unjoined by the
router, so the stage takes the wires off.

Run ``make-signoff-13`` (``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=6`` at dc61797, two lanes, every flow stage but the ECO top from
its stamp) passed 35 of 36 steps in 37 minutes. ``trg_top`` gave SIGNOFF PASS,
30 checks: setup +0.389 ns, hold +0.067 ns, 176.55 mW, 9,175 cells after
synthesis. Flat timing, scan shift (8 chains, 2,765 shift cycles), the scan
input, floorplan, routed-layout and IR checks passed on both levels.
``trg_top_eco`` failed one check::

   FAIL  routing      5 of 7 items passed, 285 s
           fail rules/Metal_Spacing/met3: 2 in .../routing/violations.txt:
             _05447_ and inst:u_sector0 at 1040.655 1174.950 um, ...
           fail rules/Metal_Spacing/met4: 2 in ...

The changed partition's abstract has its met3 and met4 obstructions from
0.01 um above its south edge, where the frozen one starts at 0.155 um. A via of
``_05447_`` stood 0.185 um below ``u_sector0``'s south-east corner: clear of
the frozen obstruction by more than the 0.3 um spacing, too near the new one.
The ECO stage's list of top nets to route again counted only wires that
overlap a new obstruction, so it listed none, and the stage left the top as it
was. The list now counts every wire nearer than the layer's spacing (commit
e4c51c4). Its routing, which took the wires off every net and routed the top
again from guides, ran in none of the recorded ``make signoff`` runs, whose
ECO top took 0 to 3 minutes and changed nothing. It would most likely have
stopped: the top comes through DEF, that database has no guides, and on a copy
the incremental global route gave none to a net whose wires were taken off by
hand, so the router stopped (DRT-0626). The stage now takes off only the wires
of changed and crossing nets, and a global route of the whole top gives guides
to exactly those. On this top it listed and routed one net, with 0 violations and 0
antenna nets, in 2 minutes; sign-off's routing check of ``trg_top_eco`` then
passed alone (``signoff run ... --only routing``).

Run ``make-signoff-14`` (the same command at e4c51c4) then passed the routing
check of ``trg_top_eco`` but failed its grid check: 773,352 supply pins of
fillers were on no net. With a net to route again, the ECO stage took the
fillers out and put them back, and the database that comes through DEF keeps no
global connection rules, so its ``global_connect`` after fill joined nothing. The stage now reads the rules
again from the top's grid script, and fails itself if any supply pin is left on
no net; on the failing database that count is the same 773,352 (commit
ad2a653).

Run ``make-signoff-15`` (the same command at ad2a653) passed every step in 36
minutes, with SIGNOFF PASS at all four levels:

.. code-block:: text

   trg_sector      SIGNOFF PASS, 28 checks  setup +0.108 ns  hold +0.039 ns   24.98 mW
   trg_top         SIGNOFF PASS, 30 checks  setup +0.389 ns  hold +0.067 ns  176.55 mW
   trg_sector_eco  SIGNOFF PASS, 29 checks  setup +0.057 ns  hold +0.042 ns   25.52 mW
   trg_top_eco     SIGNOFF PASS, 31 checks  setup +0.421 ns  hold +0.067 ns  178.70 mW

Run ``eco-top-rehearsal-1`` exercised the ECO stage's new routing with a
repair as well: ``make eco-top-run ECO_TOP_WORK=<scratch folder>
ECO_TOP_HOLD_TARGET=0.09`` at f6b6636, on the same inputs, in a folder outside
the build. One endpoint lay below 0.09 ns of hold, and repair added one
buffer. The stage routed 4 nets again, ``_05447_`` among them, with 0 violations and 0 antenna nets, in 3 minutes, and the
stage's own timing check of the result gave hold +0.095 ns at ff with no
endpoint below the target. That result was not signed off. A run with a target
of 0.07 ns found no endpoint and routed only ``_05447_``.

Run ``release-eco-15`` (``signoff run signoff/trg_sector_eco.toml --release``
and ``signoff run signoff/trg_top_eco.toml --release``, each with its own
``--out``, on the outputs of ``make-signoff-15``) gave SIGNOFF PASS at both ECO
levels, 30 and 32 checks.

Flat timing passed on both designs: setup +0.345 ns and hold +0.075 ns on the
frozen top, +0.437 ns and +0.075 ns after the change, with +0.497 ns and
+0.501 ns of hold across the partition boundary and the partitions' clock
means 0.215 ns apart at ss. The IR split gave 0.063% (VDD) and 0.100% (VSS) of
the supply after the change. Every scan chain of all four levels shifted (top
8 chains, 2,765 shift cycles frozen and 2,801 after the change). The mutant
check of both tops left mutants 15 and 97 alive, as in ``runs/top_mutants.rst``;
with the port-0 change the extra reads of mutant 15 outside a hit or a MAP
access go to the bridge's held channel instead of the lane channel. The
masking argument of that record still applies by the same reasoning; sign-off
proved neither mutant. Under mutant 15 the map SRAM is never deselected, so the
model's write check never arms on that link.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``make-signoff-12``)
     - release 1.2 (``make-signoff-15``)
   * - port-0 address under trigger reset
     - moves to the lane channel
     - held at the written channel
   * - top route stage
     - 30 minutes, 0 violations, 0 antenna nets
     - 215 minutes and a 5-minute clean-up, 0 violations, 0 antenna nets
       (``top-route-9``, ``top-route-10``)
   * - trg_top setup, hold, power
     - +0.516 ns, +0.080 ns, 176.91 mW
     - +0.389 ns, +0.067 ns, 176.55 mW
   * - trg_top_eco setup, hold, power
     - +0.548 ns, +0.080 ns, 179.05 mW
     - +0.421 ns, +0.067 ns, 178.70 mW
   * - ECO top
     - unchanged (no endpoint below target, no crossing net)
     - one net routed again, new fillers joined to the supplies
   * - trg_sector, trg_sector_eco
     - +0.108 / +0.039 ns, +0.057 / +0.042 ns
     - the same
   * - frozen exceptions of trg_sector_eco
     - every gate of ``u_classify``, every ``place*`` buffer
     - 367 cells by name and the new flops

Run ``signoff-sector-eco-13`` (``signoff run signoff/trg_sector_eco.toml``
after ``make eco-frozen-check`` passed) gave SIGNOFF PASS, 30 checks, on the
rebuilt ECO partition with the exceptions by name: frozen passed with 367
changes allowed under placement and 48 under the clock tree; 1,236 cells
added, 367 removed, 41 sized, 0 moved, 19,018 nets rerouted; setup
+0.057 ns, hold +0.042 ns, 25.518 mW, as in release 1.1.
