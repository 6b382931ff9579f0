==========================
Pomeroy-TRG specification
==========================

Pomeroy-TRG is the regional topology trigger core of the detector's trigger
ASIC. In each trigger clock it takes up to eight photomultiplier hits from four
deserializer links, maps each channel to one of 192 equal-area patches of the
sphere, counts hits per patch over a sliding window, finds clusters and issues
one 32-bit trigger word. The hit-to-word latency is fixed at 17 clocks. The core
runs at 80 MHz in sky130 with the sky130hd cells, and software reaches its
registers, channel map and trigger history over AHB-Lite on a 50 MHz fabric
clock.

We build it at two levels. The top holds the link inputs, six SRAMs, the router,
the decision and the AHB side. Four placed copies of one hardened partition each
own a sector of 48 patches, and they pass boundary counts to each other directly,
with no top-level flop in between.

The interface description specifies what is seen at the ports and registers,
including the cases where two requests meet and what each reset does.

The RTL is frozen at commit 00d3703. The first runs of both levels to GDS and
sign-off called for no RTL change. A later change to ``rtl/`` needs a reason from
a report, a review finding or a failing test, and the late change goes in as an
ECO on the frozen partition database.

Two changes were made under the freeze: the fabric domain takes ``fab_rst_n``
directly, with no reset synchronizer (revision 2 of the plan), and port 0 of
each map SRAM takes the bridge's held channel as its address unless slot 0 of
the link carries a hit (section Resets).


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 22 26

   * - level
     - module
     - instances
     - cells (estimate, ceiling)
     - routing
   * - top
     - ``trg_top``
     - one
     - 14,000, 28,000
     - met1 to met5, power on met4 and met5
   * - partition
     - ``trg_sector``
     - ``u_sector0`` to ``u_sector3``, one GDS
     - 17,000 each, 34,000
     - met1 to met4, power pins on met4

The estimate for the whole core is 82,000 cells. The ceilings are the cell
limits of the two sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - level
     - unit
     - job
   * - top
     - ``trg_link_in``
     - link input registers, hits dropped while RUN = 0
   * - top
     - ``trg_map`` (four)
     - two lookups a clock through ``trg_map_ram``, configuration access on
       port 0 while RUN = 0
   * - top
     - ``trg_router``
     - captures the patch codes, drops unmapped channels, drives the hit bus
       shared by the four partitions
   * - top
     - ``trg_decide``
     - report capture, totals, dipole, sphericity, decision, trigger word
   * - top
     - ``trg_history``
     - two ``trg_hist_ram``, write pointer, fill count, freeze, read port on
       ``fab_clk``
   * - top
     - ``trg_ahb``
     - AHB-Lite subordinate and fabric-domain status
   * - top
     - ``trg_cfg_bridge``
     - four-phase request and acknowledge into the trigger domain, held
       address and data
   * - top
     - ``trg_cfg``
     - trigger-domain configuration and status registers, map access
   * - partition
     - ``trg_sector_in``
     - input register, sector select, per-clock counts
   * - partition
     - ``trg_window``
     - 48 own windows, ring and polar output registers
   * - partition
     - ``trg_mirror``
     - ring and polar input registers, port swap, 30 mirror windows
   * - partition
     - ``trg_neighbor``
     - 48 neighborhood sums, hot compares and largest-count compares
   * - partition
     - ``trg_classify``
     - seeds, hot and seed counts, face totals, report register
   * - both
     - ``trg_reset_sync``, ``trg_sync``, ``trg_clock_gate``
     - wrappers around kit cells

SRAMs, clock gates and synchronizers appear only inside their wrappers
(``trg_map_ram``, ``trg_hist_ram``, ``trg_clock_gate``, ``trg_sync``,
``trg_reset_sync``).


Patches and sectors
===================

The sphere is a HEALPix grid with Nside = 4 in nested order, with 12 base faces of
16 patches. Faces 0 to 3 are the north faces, 4 to 7 the equatorial faces and
8 to 11 the south faces. Sector s owns faces s, 4 + s and 8 + s, which makes 48
patches per sector.

Inside a face the nested pixel number interleaves two 2-bit coordinates, x in
pixel bits 0 and 2 and y in bits 1 and 3. The x coordinate grows towards the
north-east edge of the face and y towards the north-west edge. Pixel 0 is the
southern corner and pixel 15 the northern corner.

The map SRAMs hold an 8-bit patch code for each channel:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - values
   * - [7:6]
     - sector
     - 0 to 3
   * - [5:4]
     - face slot
     - 0 north (face s), 1 equatorial (face 4 + s), 2 south (face 8 + s),
       3 unmapped channel (its hits are dropped by the router)
   * - [3:0]
     - pixel
     - nested pixel number in the face

Inside a partition a patch is named by its local index, 16 x face slot + pixel
(0 to 47). The partition keeps a lane when its sector field equals
``sector_id``.

Neighbors
---------

Two patches are neighbors when they share at least a corner. Of the 192 patches
168 have eight neighbors and 24 have seven. The 24 sit at the eight points where
only three base faces meet (z = +2/3 and -2/3), and in each sector they are the
local patches 5, 10, 16, 31, 37 and 42. The relation is symmetric.

A rotation by 90 degrees about the polar axis maps each face onto the face of
the same slot in the next sector, pixel for pixel. The local neighbor table is
therefore the same in all four sectors. One hardened block serves all of
them, and the 2-bit strap ``sector_id`` only selects the lanes and the ring
ports. The patches of sector s that touch other sectors are:

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - set
     - size
     - local indices, ascending
   * - touching the next sector (s + 1 mod 4)
     - 15
     - 0 1 4 5 7 13 15 21 32 33 36 37 39 45 47
   * - touching the previous sector (s - 1 mod 4)
     - 15
     - 10 11 14 15 16 18 24 26 27 30 31 32 34 40 42
   * - touching the opposite sector (s + 2 mod 4)
     - 2
     - 15 (north polar patch), 32 (south polar patch)

The polar patches are in all three sets. Each of them touches exactly one patch
of the opposite sector, namely that sector's polar patch at the same pole.

The terms that a partition adds up are numbered in one 80-term space, which is
the same in all sectors:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - terms
     - window count of
   * - 0 to 47
     - own patch, by local index
   * - 48 to 62
     - the 15 patches of the next sector that touch sector s, in ascending
       local index of the next sector (its previous-sector list above)
   * - 63 to 77
     - the 15 patches of the previous sector that touch sector s, in ascending
       local index of the previous sector (its next-sector list above)
   * - 78
     - the opposite sector's north polar patch (local 15)
   * - 79
     - the opposite sector's south polar patch (local 32)

A committed script generates the neighbor package ``trg_neighbor_pkg`` from the
rules by which a step leaves a base face into its neighbor face. The package
gives, for each own patch, its seven or eight neighbor terms in ascending order
and the two ring lists. The reference model derives the neighbors in a second,
independent way, by projecting the pixel corners onto the sphere and matching
shared corners. Its tests check the counts (168 and 24), symmetry, the rotation
by one sector, the identical local tables, the three boundary sets and the
package itself against the model.


Exchange between partitions
===========================

Neighborhood sums cross sector boundaries. Fifteen window counts of 7 bits would
take 105 bits, over the 80-bit budget of a ring bus, so the ring buses carry the
per-clock counts (4 bits, 60 bits in all) and each partition rebuilds the
windows of its 30 foreign ring patches with its own window logic. The polar bus
carries the two polar window counts directly (14 bits).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bus
     - contents
   * - to next (60 bits)
     - per-clock counts of the own patches touching the next sector, in the
       order of the next-sector list, slot k in bits [4k+3:4k]
   * - to previous (60 bits)
     - per-clock counts of the own patches touching the previous sector, in the
       order of the previous-sector list, slot k in bits [4k+3:4k]
   * - ``polar_out`` (14 bits)
     - [6:0] own north polar window (local 15), [13:7] own south polar window
       (local 32)

A partition receives terms 63 to 77 from its previous neighbor's bus to next,
and terms 48 to 62 from its next neighbor's bus to previous. ``polar_in``
carries terms 78 and 79 in the layout of ``polar_out``.

Each partition has two ring ports, ``ringh`` on its base east edge and
``ringv`` on its base north edge. ``sector_id[0]`` decides which one faces the
next sector:

* ``sector_id[0]`` = 0: the bus to next leaves on ``ringh_out``, the bus to
  previous on ``ringv_out``, and the inputs follow the same assignment.
* ``sector_id[0]`` = 1: next on ``ringv``, previous on ``ringh``.

The swap sits in front of the ring output registers and behind the ring input
registers, so the paths through the channels carry no logic. The top wires the
ports straight, with no cell:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - bus
     - pairs (``u_sectorA`` out to ``u_sectorB`` in, and back)
     - placement
   * - ``ringh``
     - 0 and 1, 2 and 3
     - across the vertical channel
   * - ``ringv``
     - 1 and 2, 3 and 0
     - across the horizontal channel
   * - ``polar``
     - 0 and 2, 1 and 3
     - crossing at the center of the array

``sector_id`` of ``u_sectorN`` is tied to N. The four partitions form a 2 x 2
array: ``u_sector0`` R0 at the south-west, ``u_sector1`` MY at the south-east,
``u_sector2`` R180 at the north-east and ``u_sector3`` MX at the north-west. In
this arrangement each partition faces both ring neighbors across a channel,
the base north-east corners all lie at the center of the array, where the polar
pins meet, and the base south and west edges are outside edges of all four
copies.


Window and widths
=================

``WINDOW_DEPTH`` (package ``trg_pkg``) is the number of clocks in the window, 6
to 10, now 6 (75 ns). The window count of a patch is the sum of its last
``WINDOW_DEPTH`` per-clock counts. No other code may assume the depth.

At most eight hits arrive per clock. Any sum of window counts (a patch, a
neighborhood, a face or the whole sphere) is therefore at most 8 x 10 = 80 and
fits 7 bits, and a per-clock count fits 4 bits. The neighborhood sum of a
patch adds window counts of distinct patches. It also stays within 80, and its
adders never wrap.


Pipeline
========

Edges are counted in ``trig_clk`` rising edges from the link input register.
The word of the hits captured at edge E0 leaves the output register at E17.
The latency is fixed, and the bench measures it against the goal of at most 18
clocks.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - edge
     - level
     - registers loaded
   * - E0
     - top
     - link input registers (``hit_valid`` gated by RUN, ``hit_chan``)
   * - E1
     - top
     - map SRAMs latch the channel of lane 2l on port 0 and of lane 2l + 1 on
       port 1
   * - E2
     - top
     - router register takes the codes straight from the SRAM outputs, which
       arrive after the falling edge (half a cycle, no logic)
   * - E3
     - partition
     - input register of the hit bus
   * - E4
     - partition
     - per-clock count of each own patch (kept lanes decoded and counted)
   * - E5
     - partition
     - ring output registers take the boundary counts, and the own counts enter
       the window history
   * - E6
     - partition
     - ring input registers, polar output registers (the polar windows)
   * - E7
     - partition
     - own windows, 30 mirror windows, polar input registers, all over the same
       ``WINDOW_DEPTH`` rows of hits
   * - E8
     - partition
     - hot (neighborhood sum greater than ``hot_threshold``), largest (no
       neighbor window greater than the own), support (section Seed
       support), three face totals
   * - E9
     - partition
     - hot and seed tallies of each face
   * - E10
     - partition
     - report register
   * - E11
     - top
     - report input registers of the four partitions
   * - E12
     - top
     - cluster total, hot total, hit total, largest face total, signed sums of
       the face totals by vector component
   * - E13
     - top
     - dipole components Dx, Dy, Dz, and R x T
   * - E14
     - top
     - partial products of the three squares and of (R x T)^2
   * - E15
     - top
     - squares completed and summed
   * - E16
     - top
     - decision and trigger word
   * - E17
     - top
     - ``trig_word`` output register, history write of the same word

No top stage holds more than one partial-product reduction or one
carry-propagate add. In a trial synthesis at ss a signed 16-bit square alone
ended 0.6 to 1.3 ns late in one 12.5 ns stage, which is why the squares take
three stages. The partition stages were checked at ss in the same way: the
nine-term sum with its compare, the 16-term face sum and the per-face tallies
each fit one stage.


Hot patches and seeds
=====================

The neighborhood sum of a patch is its own window count plus the window counts
of its seven or eight neighbors. A patch is hot when its neighborhood sum is
greater than ``hot_threshold`` (strictly). A patch is a seed when it is hot,
no neighbor has a greater window count and it has support (section Seed
support).

There is no tie-break. When a hot patch and a neighbor share the largest count
of a neighborhood, each of them that is hot and has support is a seed, and a
flat-topped cluster is counted more than once. We accept that because both
tie-breaks that we examined fail:

* A rule that lets any neighbor win a tie (for example the lower global patch
  code) can hand the tie to a neighbor that is not hot. Neither patch is then a
  seed and the cluster is lost.
* A rule that lets only a hot neighbor win needs the hot flag of foreign
  neighbors, whose own neighborhoods lie partly outside the partition. That
  cannot be computed within the fixed latency and the 80-bit ring budget.

Without a tie-break the outcome depends only on window counts and is the
same in all sectors and at either side of a boundary.


Seed support
============

A patch has support when at least two of its neighbors have a window count
that is not zero, and only a patch with support can be a seed. A flashing tube
puts all its hits into one patch, which is then hot and holds the largest count
of its neighborhood, but it makes no seed because its neighbors are empty.

Every neighbor counts alike, whether it is an own patch or a mirror patch of a
ring or polar neighbor. One hit in the window is enough, and the own count of
the patch is not part of the test. Sums, hot patches, face totals and the
missing tie-break stay as they are. A tie across a boundary therefore gives a
seed on each side that has support, which may be both sides, one or neither.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - window counts, ``hot_threshold`` = 3
     - seeds
   * - one patch at 5, all neighbors empty
     - none
   * - one patch at 5, one neighbor at 1
     - none
   * - one patch at 5, two neighbors at 1, in any sector
     - the patch
   * - two patches at 3 that touch across a boundary, nothing else
     - none
   * - as above, and a third patch at 1 that touches both
     - both

The test uses the E7 window counts that the sums use and adds no port and no
stage, so the latency stays at 17 clocks. ``trg_neighbor`` flags each of the
80 terms that is not zero and registers, for each own patch, whether two or
more of its neighbor terms are flagged. ``trg_classify`` takes the flag into
the seed ahead of the E9 tallies.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - register
     - bits
     - edge
     - set when
   * - ``supported`` in ``trg_neighbor``
     - 48
     - E8
     - two or more neighbor terms of the own patch are not zero

The frozen sources do not contain the rule. It is kept as patches in ``eco/``,
and ``make eco-sources`` applies them to a copy in ``build/eco/src``, where the
patched generator also writes the cases ``eco_lone``, ``eco_support``,
``eco_ties`` and ``eco_ties_one``. The configurations
``signoff/trg_sector_eco.toml`` and ``signoff/trg_top_eco.toml`` sign off that
copy. Synthesized with the partition's flow settings, the change takes the
partition from 29,219 to 29,954 cells, and 48 of the new cells are flops. The
fan-in cone of ``supported`` holds 1,291 cells, 668 of which feed nothing else,
and the cone of the seed tallies grows from 364 to 379 cells.


Partition report
================

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - port
     - bits
     - value at E10
   * - ``report_seeds``
     - 6
     - number of seeds among the 48 own patches (0 to 48)
   * - ``report_hot``
     - 6
     - number of hot own patches (0 to 48)
   * - ``report_face[6:0]``
     - 7
     - north face total, the sum of the 16 window counts of the face
   * - ``report_face[13:7]``
     - 7
     - equatorial face total
   * - ``report_face[20:14]``
     - 7
     - south face total

The face totals use the same E7 windows as the neighborhood sums.


Decision
========

The top adds the four reports into the cluster total C (seeds, 0 to 192), the
hot total H (0 to 192), the hit total T (sum of the twelve face totals, never
over 80) and the largest face total M. Face f of sector s is the north face
f = s, the equatorial face f = 4 + s or the south face f = 8 + s.

Sphericity is the hit-weighted dipole of the twelve face totals F_f against the
total. Each face has the unit vector of its center, scaled by 256 and rounded:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - faces
     - x
     - y
     - z
   * - north 0, 1, 2, 3
     - +135, -135, -135, +135
     - +135, +135, -135, -135
     - +171
   * - equatorial 4, 5, 6, 7
     - +256, 0, -256, 0
     - 0, +256, 0, -256
     - 0
   * - south 8, 9, 10, 11
     - +135, -135, -135, +135
     - +135, +135, -135, -135
     - -171

The centers of the north and south faces lie at z = +2/3 and -2/3. The
vector of face 0 is then (256 x 0.745 x cos 45, 256 x 0.745 x sin 45, 256 x 2/3)
rounded, of length 256.
The table is given as integers because a model and RTL built from one wrong
table agree with each other. Written as (135 cos, 135 sin, 171) the polar
vectors would be 218 long, and the same cluster would be called spherical in a
north face and not in an equatorial one. The reference model computes the
vectors from the face centers in floating point and checks the table to within
1.

The dipole is D = sum of F_f times the vector of face f. Each component fits 16
bits signed (at most 80 x 256 = 20,480). With R the 8-bit sphericity ratio
(register SPH_RATIO):

* spherical = 1 when Dx^2 + Dy^2 + Dz^2 <= (R x T)^2. Both sides stay below
  2^29. R/256 is the largest normalized dipole that still counts as spherical,
  so a single-face event, whose normalized dipole is 1, is never spherical.
* accept = 1 when C >= CLUSTER_MIN, T >= HIT_MIN and spherical = 0.

With no hits T = 0 and D = 0. The event is then spherical and not accepted.

Trigger word
------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31
     - accept
   * - 30
     - spherical
   * - 29:23
     - hit total T, hits in the window over the whole sphere
   * - 22:15
     - cluster total C, seeds over the four sectors
   * - 14:7
     - hot total H, hot patches over the four sectors
   * - 6:0
     - largest face total M

The idle word, with empty windows, is 0x4000_0000.


History
=======

Two 512 x 32 SRAMs hold the last 1,024 trigger words. Word address a selects
SRAM a[9] and row a[8:0]. The trigger domain writes through port 0 and the
fabric reads through port 1.

* Write. At each ``trig_clk`` edge while the history is not frozen, the word
  that goes to ``trig_word`` is written at the write pointer W, and W advances
  by one, modulo 1,024. This runs whether RUN is 1 or 0, and a stopped core
  fills the history with idle words. The synchronized reset itself gates the
  write, so the SRAM sees no write while the trigger domain is in reset and
  takes the word of the first edge after it.
* Fill. A fill count holds the number of words written since the last re-arm
  or reset, and stops at 1,024.
* Freeze. The edge that writes a word with accept = 1 also freezes the history.
  At that edge HIST_PTR takes the address of that word and HIST_FILL the fill
  count including it. Nothing is written while frozen, and W stays where it is.
* Re-arm. A write of 1 to HIST_CTRL bit 0 clears the frozen flag and the fill
  count at one ``trig_clk`` edge. W runs on from where it stopped. If a word is
  written at that same edge, the re-arm acts after it, so that word is neither
  counted nor able to freeze the history.

After a freeze the valid words are the HIST_FILL words that end at HIST_PTR.
Older addresses hold stale words from before the last re-arm or reset, or
never-written SRAM contents, and software must ignore them. At trigger
intervals under 1,024 clocks this is the normal case, which is why the fill
count exists.

The frozen flag crosses to ``fab_clk`` as a level through ``trg_sync``. The
fabric masks its view of it from the moment it issues a re-arm until that
bridge transfer's handshake is back to idle. By then the synchronized level
shows the flag as the re-arm left it, so a freeze one clock after a re-arm
shows as a new freeze and is never mistaken for the old one. History reads are
allowed only while the fabric's view says frozen.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 12 12 28

   * - mode
     - ``trig_clk``
     - ``fab_clk``
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 12.5 ns (80 MHz)
     - 20 ns (50 MHz)
     - 0
     - 0
     - operation
   * - ``shift``
     - 50 ns (20 MHz)
     - 50 ns (20 MHz)
     - 1
     - 1
     - scan load and unload

The two clocks are asynchronous to each other. ``trig_clk`` runs the map
lookups, the router, the partitions, the decision and the history write port.
``fab_clk`` runs the AHB-Lite subordinate, the fabric side of the bridge and
the history read port. The only crossings are the bridge request and
acknowledge, the frozen flag and the trigger-domain reset, all through
two-flop synchronizers, plus the held address, data and response of the bridge,
which are stable whenever the synchronized request or acknowledge that
qualifies them is high.

Setup is timed at ss, 1.60 V, 100 C with 5% OCV, and hold at ff as well, with
350 ps of setup and 50 ps of hold uncertainty. Capture runs with ``test_mode``
= 1, ``scan_en`` = 0 and the shift period. Its paths are the functional ones,
which ``func`` times at a quarter of that period, and it is not timed as a mode
of its own.

Clock gates (``trg_clock_gate``, one ``sky130_fd_sc_hd__sdlclkp``) cut power on
wide data registers that load seldom: the channel register of the link inputs,
the code register of each partition's input, the configuration registers, the
freeze capture, the bridge's held registers and the history read capture.
``test_mode`` drives the test enable of each gate and opens it in scan.


Resets
======

``trig_rst_n`` and ``fab_rst_n`` are active low and asserted asynchronously.
``trig_rst_n`` is released through a ``trg_reset_sync`` on ``trig_clk``. The
top synchronizes it once and drives the top's trigger-domain registers and the
partitions' ``trig_rst_n`` from that synchronizer. The four partitions
therefore leave reset in the same cycle. A second ``trg_reset_sync`` followed
by a ``trg_sync`` brings ``trig_rst_n`` into the fabric domain as
``trig_down``, which is the only form of it that AHB logic reads.

``fab_rst_n`` is the AHB-Lite bus reset. The chip releases it synchronously to
``fab_clk``, on the same edge as the AHB manager, and every fabric-domain flop
that a transfer can reach takes it directly:

* the AHB port state and the re-arm mask of the frozen view (``trg_ahb``)
* the bridge's request flop and acknowledge synchronizer
* the history read port

The fabric domain has no reset synchronizer, so it leaves reset on the edge
that the manager does and serves a transfer at the first edge after the
release. A synchronizer there held the port in reset for two more edges, in
which a transfer was ignored with OKAY, and one that released the port alone
would hand a transfer to a bridge still in reset. The release is timed for
recovery and removal at these flops against an input budget on ``fab_clk``,
the same as that of the AHB inputs. No bypass is involved, so scan shift and
capture control these resets from the port, as ``test_mode`` lets them do for
the trigger domain.

The two synchronizers that carry trigger-domain state to the fabric, for
``trig_down`` and for the frozen flag, are not reset by ``fab_rst_n``. They
keep sampling during a fabric reset, which both clocks run through, and show
the trigger domain at the first edge after the release. With a reset value
they would stand for two more edges and refuse a register access or a history
read there. The minimum length of ``fab_rst_n`` lets them settle.

Control and valid registers, window sums, the history pointer, fill and flag,
the configuration registers, the report registers and ``trig_word`` are reset.
Data-only stages and the count histories of the windows carry no reset. They
are flushed with zeros during the reset, because the valid registers are held
at 0 and both clocks keep running. This is what sets the minimum length of
``trig_rst_n``.

In the bridge only the request, the acknowledge and their synchronizers are
reset. The held address, write data and response carry no reset, so a reset of
either domain cannot change a transfer that the other side is still using, and
a transfer caught by a reset lands whole or not at all.

Port 0 of a map SRAM takes the bridge's held channel as its address whenever
slot 0 of the link carries no hit. Slot 0 carries none throughout a MAP
access, because RUN is 0, and a trigger reset keeps it so. A trigger reset
inside the access cycle of a MAP write can therefore drop only chip select and
write enable, so the written entry keeps its old code or takes the new one and
no other entry changes. The history's write address returns to 0 with a
trigger reset, but every valid word after that reset (the HIST_FILL words that
end at HIST_PTR) is written after it.

The SRAM contents survive both resets. What each reset does alone, its minimum
length with the derivation and the first access after it are given in the
interface description, section Resets.


Test
====

Scan is mux-D with ``sky130_fd_sc_hd__sdfrtp`` and ``sky130_fd_sc_hd__sdfxtp``,
swapped in and stitched by the flow. ``test_mode`` = 1 bypasses both reset
synchronizers, letting the reset ports drive the flops directly, and opens the
clock gates. ``scan_en`` = 1 selects the scan path.

Chains never mix clock domains, so no lockup latches are needed. Synchronizer
flops (``trg_sync``, ``trg_reset_sync``) stay off the chains.

Each partition has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top
has eight. Chains 0 to 6 are in the trigger domain and chain 7 in the fabric
domain. Partition chain i = 4s + c (sector s, chain c) belongs to top chain
k = floor(7i / 16), and the partition chains of one top chain run in series in
ascending i:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - top chain
     - partition chains (i)
     - partition and chain
   * - 0
     - 0, 1, 2
     - sector 0 chains 0, 1, 2
   * - 1
     - 3, 4
     - sector 0 chain 3, sector 1 chain 0
   * - 2
     - 5, 6
     - sector 1 chains 1, 2
   * - 3
     - 7, 8, 9
     - sector 1 chain 3, sector 2 chains 0, 1
   * - 4
     - 10, 11
     - sector 2 chains 2, 3
   * - 5
     - 12, 13
     - sector 3 chains 0, 1
   * - 6
     - 14, 15
     - sector 3 chains 2, 3
   * - 7
     - none
     - fabric-domain flops of the top

The top's own trigger-domain flops go between ``scan_in[k]`` and the first
partition chain of chain k, and its fabric-domain flops between ``scan_in[7]``
and ``scan_out[7]``.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - instances
     - macro
     - size (um)
     - use
   * - ``u_map0`` to ``u_map3``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 455.3 x 446.46
     - channel-to-patch map of link l. Port 0 looks up slot 0, or serves map
       access while RUN = 0. Port 1 looks up slot 1. Both on ``trig_clk``.
   * - ``u_history`` (``u_ram0``, ``u_ram1``)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.54
     - trigger word history, 1,024 words. Port 0 writes on ``trig_clk``,
       port 1 reads on ``fab_clk``.

Read data appear after the falling edge of the clock that latched the address
and stay until after the next rising edge, so they go straight into a register
at that edge. This leaves about 5 ns of the half cycle spare on the map read.

The macros have a typical Liberty view only. Sign-off derates them by 10%, and
all figures that rest on them are estimates. The 0.04 ns slew limit of their
address and mask pins is met by no cell in the kit. Those pins are listed as
macro pin exceptions in the sign-off configuration with that reason.


Floorplan
=========

Partition
---------

The partition is a rectangle of aspect 1.25:1 with met1 to met4. Its outline is
set from the placed netlist after scan replacement: the cell area then, before
taps, clock tree and repair, is 52% of the core. Sizing from the area before
scan would start placement near 59% instead, because scan replacement adds
6.26 um2 per flop. Taps, tree and repair then add 7 to 10 points, which must
leave the routed partition under about 68%.

The first estimate, made before the first synthesis, and the partition as
built (run ``make-signoff-5``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first estimate
     - built
   * - flops
     - about 4,400
     - 3,516
   * - cell area after scan
     - 238,000 um2
     - 52.00% of the core
   * - core area
     - 457,000 um2 at 52%
     - 421,079 um2 (726.80 x 579.36 um)
   * - outline at 1.25:1
     - about 756 x 605 um
     - 737.84 x 590.24 um
   * - routed utilization
     - under about 68%
     - 60.5%

We keep whitespace near ``trg_neighbor`` and ``trg_classify``, and spare cells
are placed after global placement, for the late change.

The top-facing pins sit on the half of the W edge toward the NW corner, 2.1 um
apart with 6 um between groups, from 5 um above the middle of the edge to 12 um
below the corner. In every orientation of the array this half faces a side
strip and lies within 300 um of the horizontal channel. On the S edge, where
the first floorplan had them, the two northern copies faced the north strip
across 1.3 mm of array with no place for a repeater.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - base edge
     - pins
     - count
   * - W, the half toward the NW corner
     - test, ``hot_threshold``, hit bus, ``trig_rst_n``, ``trig_clk``,
       ``sector_id``, report, in that order from the middle of the edge
     - 126
   * - E
     - ``ringh_out``, ``ringh_in``
     - 120
   * - N
     - ``ringv_out``, ``ringv_in``
     - 120
   * - E and N, within 60 um of the NE corner
     - ``polar_out``, ``polar_in``
     - 28

Top
---

The die is built from south to north. The top floorplan script
(``flow/trg_top/geometry.tcl``) computes every strip and channel from the
partition outline and the SRAM sizes in the database. The figures below are
those of run ``top-route-8``, with the partition at 737.84 x 590.24 um.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - band
     - height (um)
     - contents
   * - south strip
     - 75.5
     - hit pins, link input registers, port 0 address drive, port 0 data
       capture
   * - map SRAM row
     - 446.46
     - four map SRAMs, link 0 at the west, 60 um apart, with no rows in the
       gaps between them
   * - band B
     - 642.94
     - a 114.8 um channel, the two history SRAMs (416.54 um) with the
       keep-out between them, a 111.6 um channel; router, ``trg_decide``,
       ``trg_cfg``, ``trg_cfg_bridge`` and ``trg_ahb`` between the SRAMs and in
       the channels
   * - partition array
     - 1,218.56
     - 2 x 2 partitions with 38 to 40 um channels, side strips of 292.6 and
       293.5 um beside it
   * - north strip
     - 43.5
     - ``trig_word`` output registers above the west side strip
   * - die
     - 2,448.00 (width 2,121.52)
     -

* Width. The map SRAM row sets it: 4 x 455.3 + 3 x 60 = 2,001.2 um plus a
  50 um margin on each side. The array is 2 x 737.84 + 40 = 1,515.7 um wide,
  which leaves side strips of about 293 um.
* Side strips. Every top net to or from a partition runs in the side strip on
  its partitions' side and in band B. The interfaces of ``u_sector0`` and
  ``u_sector3`` face the west strip, those of ``u_sector1`` and ``u_sector2``
  the east strip, each within 300 um of the horizontal channel. Repeaters
  (buf_4) stand at stations at most about 400 um apart: two in the channel
  above the west history SRAM and one above the east one, the foot of each
  strip, a station level with the lower half of the southern interfaces, and
  one level with the horizontal channel where both interfaces of a side meet.
  ``flow/trg_top/strip_repeaters.tcl`` finds the nets by query and fixes the
  repeaters before global placement, so no net crosses the array and no cell
  stands in a channel or over a partition. The hit bus is shared by the four
  partitions and branches at the middle of band B, so 72 hit nets cross band B
  on each side, not 144.
* North strip. It holds the 32 output registers of the trigger word above the
  west side strip. The word climbs that strip through three more stations.
* Band B. It holds the 416.54 um history SRAMs with a channel above and below.
  In run ``top-route-8`` the placed netlist has 369 nets across the cut at the
  inner edge of the west SRAM (138 to or from partitions, 39 of the SRAM, 192
  of the logic and the AHB side) and 265 across the inner edge of the east SRAM
  (136, 45 and 84), against about 1,190 horizontal tracks of met1, met3 and
  met5 at each cut (``make top-band-count``). The east SRAM stands against the east margin, so the
  eastbound nets use the channel above it. At 80 um, the channels held the
  westbound nets at 101% and the eastbound at 112% of their room by the plan
  review's count. At 110 um global routing ends with no overflow, and the
  congestion map (``runs/trg_top_congestion.png``) shows the channel above the
  SRAMs as the most used part of the top.
* Keep-out. The process monitor's keep-out is 150 x 150 um, centered 40% of the
  die width from the east edge and 35% of the die height from the south. On the
  2,121.52 x 2,448.00 um die it spans x 1,197.9 to 1,347.9 um and y 781.8 to
  931.8 um, inside band B (y 532.1 to 1,175.0 um), 212 um from the west history
  SRAM and 30 um from the east one. It carries a hard placement blockage and
  routing blockages on met1 to met4, and met5 may cross it. Its position is
  recomputed from the die whenever the die changes, and a floorplan check in CI
  holds it.
* Channels. The channels between partitions are plain, at most 40 um wide, and
  hold no cell. Ring paths run output register, pin, channel, pin, input
  register.
* Pins. Hit links, ``trig_clk`` and ``trig_rst_n`` are on the south edge,
  ``trig_word`` on the north edge above the west side strip, AHB-Lite with
  ``fab_clk`` and ``fab_rst_n`` on the west edge and the test ports on the east
  edge.

Power
-----

The top has met4 vertical and met5 horizontal straps. Over the partitions only
met5 runs, joined to the partitions' met4 power pins through a macro grid. Over
the SRAMs met5 joins their met4 rings. No met4 strap crosses the keep-out.

Static IR drop is limited to 3% per rail, taking 6 mW per SRAM. Because the
drops of the two levels add, the limit is shared out as 1.5% for the top, from
its pins to the partition pins and SRAM rings, and 1.5% inside the partition.


Clocking
========

``trig_clk`` enters at the south edge. Its tree reaches the south strip, the
clock pins of the map SRAMs, band B, the history write ports and the north
strip. A placed trunk of clkbuf_16 reaches the four partitions' ``trig_clk``
pins: it climbs from the clock pin to a fork in band B, level with the channel
above the history SRAMs, runs to the foot of each side strip and up to a tap
level with the horizontal channel. The two clock pins of a side lie the same
distance below and above that tap, and each has a buffer of its own beside it.
The north strip's registers hang on the west tap through a root of their own. The top tree is balanced against the partitions' insertion
delay from their timing views and against the SRAM clock pins, and flat timing
across both levels with extracted parasitics is the proof.

``fab_clk`` enters at the west edge and drives a small tree for ``trg_ahb``,
the fabric side of the bridge, the fabric synchronizers and the read ports of
the two history SRAMs. The history read has one wait state because its data
arrive after the falling edge, which leaves about 7 ns spare.


Partition port budgets
======================

All budgets count from the mean arrival of ``trig_clk`` at the partition's
registers. Of the 12.5 ns cycle, 0.35 ns go to setup uncertainty, and a port
with a 7.0 ns budget outside leaves 5.15 ns inside the partition. The port
table of the interface description gives every budget, and
``constraints/trg_sector_func.sdc`` and ``trg_sector_shift.sdc`` set them.

* Hit bus and ``hot_threshold``. The hit bus is launched by the router register
  in band B, branches in the middle of band B and reaches each partition through
  the side strip of its side, with repeaters. The northern partitions' buses
  climb the strips, about 6 ns, so the top keeps 7.0 ns. Inside, the valid bits
  feed the enable of the code register's clock gate, whose check comes 1.3 ns
  early because the gate sits near the root of the tree. ``hot_threshold``
  comes from a trigger-domain register of the top by the same way and fans out
  to the 48 threshold compares. It was the worst setup path of the partition's
  sign-off before the late change (+0.108 ns at ss).
* Report and ``trig_rst_n``. The report runs to the top's report input
  registers and the reset comes from the top's synchronizer, along the same
  strips. They keep 7.5 ns at the top.
* ``sector_id``. It is tied at the top and never switches. A nominal 2.0 ns
  keeps its paths timed without an exception and leaves the sector select and
  the ring port swap their cycle.
* Ring and polar exchange. Register to register in one cycle, split as 5.5 ns
  in the sender, 1.5 ns for the channel and the skew between partitions, and
  5.5 ns in the receiver. For hold, the sender keeps its outputs steady for
  0.2 ns after its mean clock arrival and the receiver accepts a change 0.1 ns
  before its own, which covers 0.3 ns of skew between partitions.
* Scan ports. They take 7.5 ns in ``func`` and 20 ns of the 50 ns period in
  ``shift``. Partition chains are joined in series at the top, so
  ``scan_in`` and ``scan_out`` keep the hold margins of the exchange.
  Sign-off holds ``scan_en`` and ``test_mode`` by case analysis, and the flow
  times them as 7.5 ns inputs, so that repair also fixes hold on the shift
  paths.

In ``shift`` the other ports have 20 ns and 0 ns. Flat timing of both levels
times the real paths across the boundary. In run ``make-signoff-5`` they had
+0.495 ns of setup at ss and +0.502 ns of hold at ff, and the partitions' mean
clock arrivals lay 0.209 ns apart at ss and 0.073 ns at ff, within the 0.3 ns
that the hold split covers.


Window depth
============

The window depth sets how many clocks of hits each partition keeps. Each own
patch keeps the history of its own per-clock counts (4 bits a clock, two
entries more than the depth so that the own windows reach E7), and the mirror
windows keep the received per-clock counts. With the 12 flops of the face
count history, each clock of depth costs 324 flops in a partition.

The first version of the window unit kept the kept lanes instead (8 lanes of a
valid bit and a 6-bit local code, 176 flops a clock) and decoded them at every
window. That version did not route on met1 to met4 (run ``sector-route-1``), so
the unit now decodes the lanes once (run ``sector-route-2``, 29,219 cells at
depth 6). The sweep below was made on the first version.

We counted the partition's cells at every depth with the flow's own synthesis
(run ``depth-sweep`` of the runs table, commit 7b032cf). The cells grow by
exactly the 176 flops a step:

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - partition cells
     - flops
     - cell area (um2, before scan)
   * - 6
     - 35,176
     - 2,332
     - 202,752
   * - 7
     - 35,352
     - 2,508
     - 206,275
   * - 8
     - 35,528
     - 2,684
     - 209,799
   * - 9
     - 35,704
     - 2,860
     - 213,322
   * - 10
     - 35,880
     - 3,036
     - 216,845

The partition's estimate is 17,000 cells (34,000 as the sign-off's planned
size), and depth 6 comes nearest to it, which is the reason for the depth that
section Window and widths gives. With the present window unit the step is 324
flops and depth 6 is still the nearest. The flow maps for delay and counts
about 1.8 cells for each cell of an area mapping (19,439 cells at depth 8 with
an area mapping), which is why the count lies above the estimate at every
depth. The top holds 9,192 cells with the partitions and SRAMs as black boxes,
so the whole design has about 126,000 (with the present window unit) cells
against the estimate of 82,000. We neither pad nor cut the design to reach the
estimate.


Late change
===========

The late change adds a third condition to the seed: at least two neighbors
whose window count is not zero, so that one flashing tube cannot make a
cluster. Section Seed support gives the rule. Every input that it needs, the
own and mirror window counts, is present at E7, so the change stays inside
``trg_neighbor`` (a nonzero flag per neighbor term and a test for two or more,
registered at E8 beside ``largest``) and ``trg_classify`` (one more term in the
seed). It adds no port and does not change the latency.

The change is made as an ECO on the frozen routed partition database
(``make eco-sector``), with the outline, the pins and their order, the
placement of the old cells and the clock tree unchanged. The new cones take
spare cells and the whitespace left near those two units, the 48 ``supported``
flops join old clock leaves, and gates of the old seed tallies that drive
nothing are removed. Every signal and clock net is routed again around the
locked old cells, because routing only the nets whose pins change over the
frozen wires did not converge. Repair after routing may add buffers, size old
cells where their row has room (they keep their place) and add antenna diodes.
The four instances then go back into the closed top with views written from
the ECO database (``make eco-top``), which repairs only the endpoints that the
new views leave below the target and touches no register and no clock net.
Both levels are signed off to the same limits as the frozen design, and
release 1.0 is the design with this change. Release 1.1 keeps the same
change and the same ECO stages. A smaller patch that folds the support into
the largest-count register (850 cells added, no flop, no old cell removed or
sized) was placed beside the full column of the neighborhood sums and routed
with the frozen wires kept, and then with every signal net routed again; no
placement of it that was tried reached a clean route, so it was not taken.
