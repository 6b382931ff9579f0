======================================
Pomeroy-TRG interface description
======================================

The core has three functional interfaces. Hits come in on four links and the
trigger word goes out, both on ``trig_clk``. Software reaches the configuration,
the channel map and the trigger history through an AHB-Lite subordinate on
``fab_clk``. The two clocks are asynchronous. A fourth group of ports serves
scan test. Function, pipeline and word fields are defined in the specification,
and this description covers what is seen at the ports and registers.


Top ports
=========

Budgets are input and output delays against the named clock, counted from the
mean clock arrival at the port registers. The minimum delays are 0 ns. Inputs
are timed with a ``sky130_fd_sc_hd__buf_4`` driver and outputs with a 10 fF
load. In ``shift`` the ports that are not held constant have 20 ns of the 50 ns
period, except ``trig_rst_n``, which keeps the bound of the table.

Releases 1.0 and 1.1 include the late change to the seed (specification,
sections Seed support and Late change). It changes no port, budget, register
or field that this description gives.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 20 7 35

   * - port
     - dir
     - width
     - clock
     - edge
     - budget in ``func``
   * - ``trig_clk``
     - in
     - 1
     - clock, 12.5 ns
     - S
     -
   * - ``trig_rst_n``
     - in
     - 1
     - ``trig_clk``, asserts asynchronously
     - S
     - no input delay. At most 10 ns from the port to the reset synchronizers,
       no hold check.
   * - ``hit_valid[7:0]``
     - in
     - 8
     - ``trig_clk``
     - S
     - input 5.6 ns
   * - ``hit_chan[79:0]``
     - in
     - 80
     - ``trig_clk``
     - S
     - input 5.6 ns
   * - ``trig_word[31:0]``
     - out
     - 32
     - ``trig_clk``
     - N
     - output 5.0 ns
   * - ``fab_clk``
     - in
     - 1
     - clock, 20 ns
     - W
     -
   * - ``fab_rst_n``
     - in
     - 1
     - ``fab_clk``, asserts asynchronously, released on a ``fab_clk`` edge
     - W
     - input 10 ns
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - 1, 16, 2, 1, 3, 32, 1
     - ``fab_clk``
     - W
     - input 10 ns
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 1, 1, 32
     - ``fab_clk``
     - W
     - output 10 ns
   * - ``scan_en``
     - in
     - 1
     - none
     - E
     - held at 0 (1 in ``shift``)
   * - ``test_mode``
     - in
     - 1
     - none
     - E
     - held at 0 (1 in ``shift``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - 7, 7
     - ``trig_clk``
     - E
     - input and output 6.25 ns. Setup of the inputs is timed in ``shift``
       only.
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - 1, 1
     - ``fab_clk``
     - E
     - input and output 6.25 ns. Setup of the input is timed in ``shift``
       only.

Hit links
---------

Each link l carries two slots per clock. Lane n = 2l + s (link l, slot s) has
the valid bit ``hit_valid[n]`` and the 10-bit channel ``hit_chan[10n+9:10n]``.
The links are valid-only: there is no back-pressure, and the core takes eight
hits per clock. A lane is taken at the rising ``trig_clk`` edge when its
valid bit is 1 and RUN is 1. With RUN = 0 all hits are dropped at the port.
A hit on a channel whose map entry has face slot 3 is dropped by the router.
``hit_chan`` of a lane that is not valid is ignored.

Trigger word
------------

``trig_word`` carries one word per clock, from a register. The word of the
hits taken at edge E0 appears after edge E0 + 17, and its window holds the
hits of the last ``WINDOW_DEPTH`` clocks up to and including E0. The fields
are listed in the specification, section Decision. With empty windows the word
is the idle word 0x4000_0000. ``trig_word`` is 0 while the trigger domain is in
reset. After a reset of at least the minimum length the idle word follows from
the first edge after the reset synchronizer releases, which is the third or
fourth ``trig_clk`` edge after ``trig_rst_n`` rises.


AHB-Lite subordinate
====================

Transfers
---------

* A transfer is taken at a rising ``fab_clk`` edge where ``ahb_hsel``,
  ``ahb_hready`` and ``ahb_htrans[1]`` are all 1. SEQ is handled like NONSEQ.
  IDLE and BUSY, and cycles in which the core is not selected, get OKAY with no
  wait state.
* Only word transfers exist: ``ahb_hsize`` must be 3'b010 and
  ``ahb_haddr[1:0]`` must be 0.
* Write data are taken from ``ahb_hwdata`` in the data phase.
* ``ahb_hreadyout`` is low only in wait states and in the first cycle of an
  ERROR response. Outside the core's own data phases it is 1 and ``ahb_hresp``
  is 0.
* ERROR is the two-cycle response: ``ahb_hreadyout`` 0 with ``ahb_hresp`` 1,
  then ``ahb_hreadyout`` 1 with ``ahb_hresp`` 1. Wait states in front of it
  have ``ahb_hresp`` 0.
* ``ahb_hrdata`` is valid in the last cycle of an OKAY read. It is 0 at the end
  of writes and of ERROR responses. Unused register bits read 0 and are ignored
  on write.
* A transfer that ends with ERROR has no effect, except the case of a reset
  given under Meeting requests.

Two fabric-domain signals decide some responses, and software can read both in
FAB_STATUS:

* ``trig_down`` is 1 while the trigger domain is in reset as the fabric sees it.
  ``trig_rst_n`` reaches it through a ``trg_reset_sync`` on ``fab_clk``, which
  asserts at once, and then a two-flop ``trg_sync``. It rises within 3
  ``fab_clk`` cycles of the assertion of ``trig_rst_n``, and the fourth or
  fifth ``fab_clk`` edge after its release loads 0, when the trigger domain has
  already left reset.
* ``frozen_view`` is the trigger domain's frozen flag through a two-flop
  ``trg_sync``, forced to 0 from the moment the fabric issues a re-arm until
  that transfer's handshake is back to idle.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - access
     - wait states
     - response
   * - not selected, IDLE or BUSY
     - 0
     - OKAY
   * - ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not 0
     - 0
     - ERROR
   * - unmapped address
     - 0
     - ERROR
   * - write to HIST_PTR, HIST_FILL, FAB_STATUS or HISTORY
     - 0
     - ERROR
   * - FAB_STATUS read
     - 0
     - OKAY
   * - trigger register or MAP with ``trig_down`` = 1 when taken
     - 0
     - ERROR
   * - trigger register or MAP, bridge transfer
     - at most 20
     - OKAY, but ERROR for MAP while RUN = 1
   * - HISTORY read with ``frozen_view`` = 0 or ``trig_down`` = 1 when taken
     - 0
     - ERROR
   * - HISTORY read with ``frozen_view`` = 1 and ``trig_down`` = 0 when taken
     - 1
     - OKAY

The checks are made in the order of the table. A transfer is decided on
``trig_down`` and ``frozen_view`` as they stand before the edge that takes it,
and a FAB_STATUS read returns them as they stand after that edge. A transfer
that waits and sees ``trig_down`` = 1 at the end of any of its wait states ends
with ERROR in the following cycles, so no access waits on a reset of unbounded
length. This holds for bridge transfers and for the wait state of a history
read.

Trigger registers and MAP are reached through ``trg_cfg_bridge``, one transfer
at a time. The fabric raises a request with the held address and data, the
trigger domain does the access and raises its acknowledge with the read data
and an error flag, and the AHB transfer ends when the fabric sees the
acknowledge. The fabric starts the next bridge transfer only after request and
acknowledge are both low again, and holds ``ahb_hreadyout`` low until then.
The number of wait states depends on the phase of the two clocks. In ``func``
it is at most 20, counting the return to idle of the previous transfer.

Registers
---------

The trigger registers are reset by ``trig_rst_n``. FAB_STATUS follows the
trigger domain through both resets and reads 0b10 while that domain is in
reset. MAP and HISTORY are SRAM and keep their contents through both
resets. The edge in parentheses is the pipeline edge at which a
configuration value is read.

.. list-table::
   :header-rows: 1
   :widths: 13 13 8 8 14 8 36

   * - address
     - name
     - domain
     - access
     - bits
     - reset
     - effect
   * - 0x0000
     - CTRL
     - trigger
     - rw
     - [0] RUN
     - 0
     - 1 takes hits at E0. 0 drops them and allows MAP access.
   * - 0x0004
     - HOT_THRESHOLD
     - trigger
     - rw
     - [6:0]
     - 10
     - a patch is hot when its neighborhood sum is greater (E8)
   * - 0x0008
     - SPH_RATIO
     - trigger
     - rw
     - [7:0] R
     - 128
     - spherical when Dx^2 + Dy^2 + Dz^2 <= (R x T)^2 (E13)
   * - 0x000C
     - CLUSTER_MIN
     - trigger
     - rw
     - [7:0]
     - 1
     - accept needs C >= CLUSTER_MIN (E16)
   * - 0x0010
     - HIT_MIN
     - trigger
     - rw
     - [6:0]
     - 8
     - accept needs T >= HIT_MIN (E16)
   * - 0x0014
     - HIST_CTRL
     - trigger
     - rw
     - [0]
     - 0
     - write 1 re-arms the history, write 0 has no effect. Read gives the
       frozen flag of the trigger domain.
   * - 0x0018
     - HIST_PTR
     - trigger
     - ro
     - [9:0]
     - 0
     - address of the word that froze the history
   * - 0x001C
     - HIST_FILL
     - trigger
     - ro
     - [10:0]
     - 0
     - number of valid words ending at HIST_PTR (1 to 1,024)
   * - 0x0040
     - FAB_STATUS
     - fabric
     - ro
     - [0] ``frozen_view``, [1] ``trig_down``
     - 0b10 (from ``trig_rst_n``)
     - history readable when [0] = 1, trigger domain reachable when [1] = 0
   * - 0x4000 to 0x7FFC
     - MAP
     - trigger
     - rw
     - [7:0]
     - none
     - patch code of channel ``ahb_haddr[11:2]`` of link ``ahb_haddr[13:12]``,
       only while RUN = 0
   * - 0x8000 to 0x8FFC
     - HISTORY
     - fabric
     - ro
     - [31:0]
     - none
     - history word ``ahb_haddr[11:2]``, only while ``frozen_view`` = 1

All other addresses are unmapped.

Map access
----------

MAP accesses use port 0 of the link's map SRAM. They are allowed only while
RUN = 0, which the trigger domain checks at the edge where it takes the
transfer. A MAP access while RUN = 1 ends with ERROR and has no effect. The
SRAM contents are undefined at power-up and survive both resets, so software
writes all entries that can be hit before it sets RUN, and needs to write them
again only after power-up.

History reads
-------------

The history is read on port 1 of the history SRAMs. The address goes to the
SRAM from the address phase, the data arrive after the falling edge of
``fab_clk`` and are registered at the next edge, and the transfer ends one
cycle later. A read is allowed only while ``frozen_view`` = 1.

After a freeze the valid words are HIST_PTR, HIST_PTR - 1 and so on, HIST_FILL
words in all, modulo 1,024, newest first. The other words are stale. They were
written before the last re-arm or reset, or never written, and read as
whatever the SRAM holds. HIST_PTR and HIST_FILL do not change while the history
stays frozen, and they keep the values of the last freeze through a re-arm.

A read of the history goes like this:

#. Wait until FAB_STATUS[0] (``frozen_view``) is 1. HIST_CTRL[0] can be 1
   earlier, but history reads follow ``frozen_view``.
#. Read HIST_PTR and HIST_FILL.
#. Read the HIST_FILL words that end at HIST_PTR.
#. Write 1 to HIST_CTRL to re-arm. From the issue of that write until the
   history freezes again, history reads end with ERROR.


Meeting requests
================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that they cannot meet or that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - map port 0: hit lookup and MAP access
     - Cannot meet. A MAP access needs RUN = 0 at the trigger-domain edge that
       takes it. The last hits taken before RUN falls are looked up one edge
       after the edge that clears RUN. A later bridge transfer reaches the
       trigger domain only after the CTRL write's handshake has returned to
       idle and a new request has crossed, at least four ``trig_clk`` edges
       later. The write that sets RUN again is a separate bridge transfer
       and follows the MAP access.
   * - map port 1 lookup and a MAP write of the same channel
     - Cannot meet. Port 1 looks up only taken hits, and RUN = 0 stops them as
       above.
   * - history write (port 0) and history read (port 1) of one word
     - Cannot meet. A read is taken only while ``frozen_view`` = 1, and then
       the trigger domain is frozen and writes nothing. After a re-arm
       ``frozen_view`` stays masked until the handshake is idle, by which time
       the synchronized flag reflects the re-arm. A trigger-domain reset clears
       the flag, but writing starts again only after the reset, at least 32
       ``trig_clk`` cycles later, long after a read in progress has ended.
   * - re-arm and a freeze close together
     - The re-arm wins whenever it takes effect. A freeze that happened while
       software was issuing the re-arm is undone and its event is overwritten,
       and software sees the history running. At the same edge, the word
       written there is neither counted nor freezes the history.
   * - freeze one clock after a re-arm
     - A new freeze. ``frozen_view`` rises once the re-arm handshake is idle,
       and HIST_PTR and HIST_FILL describe the new freeze. It cannot be taken
       for the old one.
   * - read of HIST_CTRL, HIST_PTR or HIST_FILL and a freeze
     - Order free. The trigger domain samples the register at one edge, so the
       read returns the value from before or after the freeze, whole. Read
       HIST_PTR and HIST_FILL only after ``frozen_view`` = 1 to get the current
       freeze.
   * - configuration write while hits run
     - Each stage reads the register at its own edge: RUN at E0,
       HOT_THRESHOLD at E8, SPH_RATIO at E13, CLUSTER_MIN and HIT_MIN at E16.
       The write takes effect at one ``trig_clk`` edge. The 17 words that leave
       after that edge may combine old and new values, and later words use only
       the new ones.
   * - back-to-back bridge transfers
     - The second waits until the handshake of the first is back to idle. The
       order is kept.
   * - bridge transfer and ``fab_rst_n``
     - The transfer lands whole or not at all, and the manager, being in
       reset, gets no response. If the trigger domain has taken the request,
       the access completes there, otherwise it never happens.
   * - bridge transfer and ``trig_rst_n``
     - ERROR once ``trig_down`` is seen, otherwise OKAY. A write that ends OKAY
       has landed. A write that ends with ERROR may have landed whole or not at
       all, and a register write is cleared by the reset in either case. A read
       returns the true value with OKAY, or ERROR.
   * - history read and ``trig_rst_n``
     - The true word with OKAY, or ERROR.
   * - history read and ``fab_rst_n``
     - Abandoned, with no effect.
   * - hits and AHB transfers
     - Order free. They meet only through RUN and the configuration registers,
       as above.


Resets
======

Both resets are asserted asynchronously. ``trig_rst_n`` is released through a
reset synchronizer on ``trig_clk``, two or three edges after the port rises.
``fab_rst_n`` is the AHB-Lite bus reset. The chip releases it on a ``fab_clk``
edge, together with the AHB manager, and every fabric-domain flop that a
transfer can reach takes it directly, so the fabric domain leaves reset at the
first ``fab_clk`` edge after the port rises. The synchronizers of ``trig_down``
and of the frozen flag are not reset by ``fab_rst_n`` and keep sampling
through it. SRAM contents survive both.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset alone
     - its own domain
     - the other domain
   * - ``trig_rst_n``
     - RUN = 0, configuration registers at their reset values, windows, counts
       and pipeline cleared, history pointer, fill count, frozen flag,
       HIST_PTR and HIST_FILL at 0. ``trig_word`` is 0. Hits are dropped until
       software sets RUN again.
     - The fabric runs on. ``trig_down`` rises, a waiting trigger-domain
       transfer ends with ERROR and its request is dropped, ``frozen_view``
       falls, and HISTORY reads end with ERROR.
   * - ``fab_rst_n``
     - AHB state, the fabric side of the bridge (request, acknowledge
       synchronizer, re-arm mask) and the history read port at their reset
       values. ``trig_down`` and ``frozen_view`` keep showing the trigger
       domain. The held address and data are kept. ``ahb_hreadyout`` is 1 and
       ``ahb_hresp`` 0, and nothing is taken.
     - The trigger domain runs on, with hits, words and the history unchanged.
       A bridge transfer that it has already taken completes there, and one
       that it has not taken never happens.

No port takes a transfer while the logic behind it is in reset. Hits are
dropped because RUN is 0 during and after a trigger reset, AHB transfers are
not taken during a fabric reset, and trigger-domain transfers end with ERROR
during a trigger reset.

Minimum lengths
---------------

Both clocks must run continuously, in operation and during either reset.

``trig_rst_n`` must stay low for at least 32 ``trig_clk`` cycles (400 ns):

* Registers without reset (data stages and the count histories of the
  windows) are flushed with zeros from the reset valid registers. The 17
  stages of the pipeline plus the 12 entries of the longest count history
  (depth 10 and two clocks of alignment) bound this at 29 clocks.
* The fabric must see the reset and drop a request that it has raised before
  the trigger domain leaves reset, so that the trigger side never takes a
  request from before the reset. ``trig_down`` rises within 3 ``fab_clk``
  cycles and the request falls in the next cycle, 80 ns or 6.4 ``trig_clk``
  cycles in all.
* 32 covers the larger bound, 29, with margin.

``fab_rst_n`` must stay low for at least 8 ``fab_clk`` cycles (160 ns):

* The request falls at once. The trigger side sees that within 3 ``trig_clk``
  cycles (37.5 ns) and lowers its acknowledge at that edge.
* The fabric's acknowledge synchronizer is held at 0 during the reset and
  must not find the old acknowledge high at the first edge after the release.
* A re-arm caught by the reset may still land in the trigger domain within
  those 37.5 ns and clear the frozen flag. The frozen flag synchronizer, which
  keeps sampling, shows that within 3 ``fab_clk`` cycles (60 ns), so
  ``frozen_view`` cannot show the old freeze after the release.
* 160 ns covers the longer bound, 97.5 ns, with margin.

The release of ``fab_rst_n`` must reach the port within its input budget
(section Top ports) after the ``fab_clk`` edge that releases it. Recovery and
removal at the fabric flops are timed against that budget.

First access after a reset
--------------------------

* After ``trig_rst_n`` rises, the trigger domain leaves reset at the second or
  third ``trig_clk`` edge, while ``trig_down`` stays 1 for at least 4
  ``fab_clk`` edges. A trigger-domain access taken in the first cycle after
  the release therefore ends with ERROR, and a FAB_STATUS read there returns
  0b10. Once ``trig_down`` is 0, the registers read their reset values and MAP
  accesses work, since RUN is 0. The first hits taken are those at the E0 edge
  after the write that sets RUN.
* After ``fab_rst_n`` rises, transfers are taken from the first ``fab_clk``
  edge on and answered as the table of responses says. ``trig_down`` and
  ``frozen_view`` show the trigger domain at that edge already, so with the
  trigger domain up a register or MAP access is served there, and so is a
  history read while the history is frozen.


Partition ports
===============

The partition ``trg_sector`` is hardened, and its ports are timed against
``trig_clk`` from the mean clock arrival at its registers. The edges are those
of the base orientation R0. Every port that faces the top sits on the north
half of the W edge, in the order given in the specification, section
Floorplan. Budgets are maximum and minimum delays outside the partition, as
``constraints/trg_sector_func.sdc`` and ``constraints/trg_sector_shift.sdc`` set
them, with a ``sky130_fd_sc_hd__buf_4`` driver on the inputs and a 10 fF load on
the outputs. In ``shift`` the period is 50 ns, and every other port has 20 ns
of it and 0 ns minimum, except ``scan_in`` and ``scan_out``, which keep the
minimum delays of the table. The specification, section Partition port
budgets, derives them.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 50

   * - port
     - dir
     - width
     - edge
     - budget in ``func`` (max, min)
   * - ``trig_clk``
     - in
     - 1
     - W, north half
     - clock, 12.5 ns
   * - ``trig_rst_n``
     - in
     - 1
     - W, north half
     - input 7.5 ns, 0 ns (from the top's synchronizer)
   * - ``sector_id[1:0]``
     - in
     - 2
     - W, north half
     - input 2.0 ns, 0 ns (tied at the top)
   * - ``patch_valid[7:0]``
     - in
     - 8
     - W, north half
     - input 7.0 ns, 0 ns
   * - ``patch_code[63:0]``
     - in
     - 64
     - W, north half
     - input 7.0 ns, 0 ns (lane n in bits [8n+7:8n])
   * - ``hot_threshold[6:0]``
     - in
     - 7
     - W, north half
     - input 7.0 ns, 0 ns
   * - ``report_seeds[5:0]``, ``report_hot[5:0]``, ``report_face[20:0]``
     - out
     - 6, 6, 21
     - W, north half
     - output 7.5 ns, 0 ns
   * - ``ringh_out[59:0]``, ``ringh_in[59:0]``
     - out, in
     - 60, 60
     - E
     - output 7.0 ns, -0.2 ns, input 7.0 ns, -0.1 ns
   * - ``ringv_out[59:0]``, ``ringv_in[59:0]``
     - out, in
     - 60, 60
     - N
     - output 7.0 ns, -0.2 ns, input 7.0 ns, -0.1 ns
   * - ``polar_out[13:0]``, ``polar_in[13:0]``
     - out, in
     - 14, 14
     - E (out) and N (in), within 60 um of the NE corner
     - output 7.0 ns, -0.2 ns, input 7.0 ns, -0.1 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - W, north half
     - held at 0 (1 in ``shift``). The flow times them as inputs at 7.5 ns,
       0 ns.
   * - ``scan_in[3:0]``
     - in
     - 4
     - W, north half
     - input 7.5 ns, -0.1 ns
   * - ``scan_out[3:0]``
     - out
     - 4
     - W, north half
     - output 7.5 ns, -0.2 ns

The contents of the ring and polar buses and the port swap by ``sector_id[0]``
are given in the specification, section Exchange between partitions.
