==================
Mutants of the top
==================

The mutant check of ``trg_top`` draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. We ran it twice with
``signoff run signoff/trg_top.toml -j 6 --only lock,design,bench,mutants``:
``mutants-top-1`` on commit 921397e, and ``mutants-top-2`` on the revision 2
RTL (``fab_rst_n`` taken directly by the fabric domain) with the bench that
tests the first cycle after that reset, with coverage in the same run.
Both passed the bars and left the same two mutants alive.

.. list-table::
   :header-rows: 1

   * - run
     - all
     - control
     - survivors
   * - ``mutants-top-1``
     - 29 of 30 caught
     - 19 of 20 caught, 2 more proved equivalent, 2 set aside
     - 15, 100
   * - ``mutants-top-2``
     - 29 of 30 caught
     - 19 of 20 caught, 1 more proved equivalent, 1 set aside
     - 15, 97

Lines from ``mutants-top-2``::

    note: survivor 15 (all): rtl/trg_map.sv:21: u_link_in.lane_valid[2] stuck at 1 in
          'cfg_select || lane_valid[0]', in the logic of u_map1.u_ram.port0_enable
    note: survivor 97 (control): rtl/trg_cfg_bridge.sv:92: u_cfg_bridge.started is never reset

Mutant 100 of the first run and 97 of the second are the same change. The
proof that sign-off tries on each survivor did not decide either of them. For
97 it ended with "No output failed in 7 frames" at its frame limit, and for 15
it ran out of time on the whole top and printed nothing. Both are equivalent
to the design at every output, for the reasons below, so we answer them with
this record and no bench case. A third mutant of the same kind, the reset of
``lane_valid`` in ``trg_link_in`` lost, was not drawn in either run. It is
covered at the end.

Map port 0 enable stuck at 1 (15)
=================================

The mutant makes ``csb0`` of the link 1 map SRAM active at every ``trig_clk``
edge, so port 0 reads ``lane_chan`` of lane 2 whenever it is neither looking up
a valid hit nor serving a MAP access. The write enable is unchanged, so the map
contents are the same. Only ``dout0`` differs, and it reaches the outputs
through one register, lane 2 of ``patch_code`` in ``trg_router``, which loads
at every edge. That register has two readers:

* The hit path. ``patch_valid[2]`` is ``valid_q[2]`` and a face check, and the
  partitions keep and count a lane only with its valid bit (``kept`` in
  ``trg_sector_in``, ``tally`` in ``trg_window``). ``valid_q[2]`` is 1 after
  edge n only if ``lane_valid[2]`` was 1 before edge n - 1, and then the
  original port 0 also read at edge n - 1.
* MAP reads. ``trg_cfg`` returns ``map_read_code[1]`` only while
  ``map_read_ready`` is 1, which is after edge n only if the MAP read selected
  link 1 at edge n - 1, and then ``cfg_select`` made the original read too.
  The bridge's response register takes that value at edge n + 1, the same
  edge at which the router takes the mutant's next extra read.

Whenever a reader uses the register, its value therefore comes from a read
that the original makes as well, at the same address, and the extra reads
land only in cycles where the value is masked. In a four-state simulation the
extra reads at an unknown ``lane_chan`` give an unknown ``dout0``, but the
original's ``dout0`` is unknown until its first read as well, and the same
masking applies. The mutant shows only in the SRAM's read power, which no
bench run measures.

Bridge ``started`` never reset (97)
===================================

In ``trg_cfg_bridge`` the trigger side clears ``started`` while ``req_seen`` is
0 and sets it through ``access`` (``req_seen`` and not ``started``) while
``req_seen`` is 1. Its next value is therefore exactly ``req_seen``, in the
original and in the mutant, and ``started`` is read only in ``access``.

The two can differ only from the moment a trigger reset asserts until the next
``trig_clk`` edge, where the original holds 0 and the mutant its old value.
``req_seen`` comes from ``u_req_sync``, which the same reset clears at once and
which changes only at a clock edge, so it is 0 over that whole interval and
``access`` is 0 in both. At the next edge both load ``req_seen``, which is 0.
This holds for any reset waveform, ``test_mode`` included, since the argument
uses only the reset that reaches the flops. No input sequence can tell the two
apart, and none can in a four-state simulation either, because the first edge
in reset loads a known 0.

``lane_valid`` never reset
==========================

Without its reset, ``lane_valid`` keeps its value from the assertion of the
trigger reset until the next ``trig_clk`` edge, where it loads ``hit_valid``
and RUN, and RUN is then 0. Before that edge it feeds only the map SRAM
enables, which act at the edge (an extra read, masked as for mutant 15), and
``lookup_valid``, which the reset holds at 0. In ``func`` the reset
synchronizer keeps the trigger domain in reset for at least two edges after
any ``trig_rst_n`` pulse, so the mutant is equivalent there for every input
sequence.

It does show outside the interface. With ``test_mode`` = 1 the synchronizer
is bypassed, and a ``trig_rst_n`` pulse shorter than the low phase of
``trig_clk``, followed by at least two edges with ``test_mode`` still 1, lets
a hit taken at the edge before the pulse through as one hit in six words
(``0x0080_0001`` against the idle word, in a scratch simulation outside the
repository). The interface requires ``trig_rst_n`` to stay low for 32
``trig_clk`` cycles and holds ``test_mode`` at 0 outside scan, and the design's
answer to such a pulse is undefined in any case, because the count histories
are not flushed. We therefore wrote no bench case for it.

Not checked
===========

The equivalences above are argued from the RTL. Sign-off's proof did not
decide 15 or 97, and we ran no other formal check on them. The bench holds
``test_mode`` at 0 in every run.
