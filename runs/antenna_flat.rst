======================================
Antenna ratios through the partitions
======================================

A check of the merged GDS of both tops at commit 9bafb3e found one net over
the antenna rule that sign-off passed: ``u_sector2/polar_in[0]`` on net
``polar_out[0]``, with a met4 side-area ratio of 4,004 against 3,130. The
top's ``check_antennas`` sees a partition only through its LEF, and that LEF
gave each input the real gate area of the cells behind it. Neither the
partition's own wires nor the place where its gates and diodes join them were
in the model.

Cause
=====

The polar bus runs between the copies in the channels at the centre of the
array. ``polar_out[0]`` leaves its driver through 361 um2 of met4 side area
inside the driving copy (226 um of met4 from the port buffer to the pin on
the north edge), and the sink behind ``polar_in[0]`` is one
``dlygate4sd3_1`` input of 0.126 um2. Once the top's wire joins the two pins
below met5, those 361 um2 alone give a ratio of 2,866. The limit of 3,130 is
the PWL value at 1.326 um2 of diffusion, which is the sink's pin diode
(0.435 um2) and the driver's drain (0.891 um2), so the top's own met4 had
less than 33 um2 left. The top's check counted the gate and the diodes at the
pin and none of the partition's metal, and passed the net.

The same gap exists on every net through a partition pin, in three forms:

* the input's own wires inside, on the pin's layer and above;
* the driving copy's wires, for the ring and polar buses between copies;
* the driver's wires behind a partition output, for the top's gates on it.

Fix
===

* ``flow/trg_top/sector_lef.tcl`` gives each partition input a gate area of
  0.06 um2, under half the smallest cell input of the kit, or less where the
  partition's own check shows that a layer from the pin's up leaves less of
  the ratio to the top. That check joins a layer's wires, diodes and gates
  only through the layers up to it, so an input whose diode joins only
  through met4 is held to the bare ratio on met3. Five inputs take less than
  0.06 um2 (``hot_threshold[1]`` 0.035, four ``ringv_in`` bits 0.017 to
  0.018 um2). The script also writes the partition's side areas by pin and
  layer to a table beside the LEF.
* The top's clean-up stage (``flow/trg_top/route_clean.tcl``, procedures in
  ``flow/trg_top/antenna_procs.tcl``) checks each gate on a net driven from a
  partition output again with that table. The top's side area is its ratio
  times the model gate areas of the net, the driver's wires count on a layer
  where the top joins the gate to the driver (its drain then shows in the
  required ratio), an input's own wires are added, and the sum is taken over
  the gate's real area. A pin over gets diodes under its net's wire, and a net
  with no row under its wires (in the channels) has its new guides moved two
  layers off the layer over. The ECO top runs the same check on its start and
  after its repair.
* ``make check-antenna`` (``scripts/antenna_flat.drc``,
  ``scripts/check_antenna_flat.py``) checks the merged GDS in KLayout with
  the technology LEF's side-area rules, layer by layer, with every connection
  of the layers up to the checked one. A diode or a drain counts only once a
  metal at or below that layer joins it. It reads the pin datatype as metal,
  because the flow's GDS draws the partitions' pins there alone. ``make
  check-antenna-case`` draws four gates on 100 um of met4 and must find
  exactly three: one with no diffusion, one whose diode only met5 joins and
  one whose wire meets its contact on the pin datatype.

Runs
====

The build folder was empty, so the partition and its ECO were built again
from their stage hashes, which this change does not touch (``make
sector-final``, ``make eco-sector``, 8 threads). Run ``signoff-sector-16``
gave SIGNOFF PASS, 28 checks, with the figures of release 1.2 (setup
+0.108 ns, hold +0.039 ns, 24.984 mW).

Run ``top-route-11`` was the first top with the partition LEF of commit
19ae6ee, which also folded the driving copy's met4 into the gate area of the
ring and polar inputs (0.0106 um2 for ``polar_in[0]``). One gate area then
bounds every layer, and the global route left ``polar_in[0]`` at a met2 ratio
of 48,776 against a required 12,337, to which its diodes had lifted the limit
from 2,774. The run was stopped in detailed routing, and the driving copy's
wires went to the clean-up stage.

Run ``top-route-12`` is the top at commit fbecda9 (stages from synthesis, 8
threads). Global routing inserted 717 jumpers and 2,003 diodes in five antenna
rounds, against the 0.06 um2 inputs, and left 4 nets over. The router's first
route ended with 0 violations after 102 minutes (18:09 to 19:51), and its
antenna rounds found 140, 16 and then none, with 248 more diodes. The
clean-up stage was then run three times on the router's database:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - ``top-clean-1``
     - 5272f12
     - four polar inputs over through the partitions on met4; 0 diodes placed
       under the vertical wires, since a diode had to lie wholly across a wire
       box; stage failed with 5 antenna nets
   * - ``top-clean-2``
     - 017eb27
     - the same four inputs; the driver's wires counted on met4 although three
       of the four reach the driver only through met5; their nets lie in the
       channels, with no row for a diode; stage failed with 4 antenna nets
   * - ``top-clean-3``
     - 03abdde
     - one polar input over (``u_sector1/polar_in[3]``, 3,306 against 3,130
       on met4), its guides moved from met4 to met2; 8 diodes on three nets that
       the router's rounds left; 0 violations, 0 antenna nets, 0 nets over
       through the partitions

Run ``signoff-top-16`` (``signoff run signoff/trg_top.toml``) gave SIGNOFF
PASS, 30 checks: setup +0.492 ns, hold +0.073 ns, 176.63 mW, 9,175 cells after
synthesis, antenna check passed with the new partition LEF.

Run ``antenna-flat-1`` was the first flat check of that top's merged GDS. It
reported 79 faults, 78 on met3 and one on met4, each a top gate behind a
partition output with no drain joined. They came from the check itself: the
partition's pins are on the pin datatype only, so the top's wire and the
driver's were read as apart. Run ``antenna-flat-2``, with the pin datatype
read, passed with 0 faults in 6 minutes at 4 threads.

The changed partition and the ECO top
=====================================

``make eco-sector-abstract`` wrote the changed partition's LEF with five
inputs under 0.06 um2, among them ``patch_code[41]`` at 0.0131 um2, and eight
pins whose antenna areas differ from the frozen LEF. The ECO top's start,
checked through the changed partition's wires, had no net over, but the top's
own check with the new LEF found ``u_sector2/patch_code[41]`` (net
``strip_east_channel_401_out``) over on via4, 48.85 against 21.65. Over the
gate's real area of 0.126 um2 the same cut gives 5.1: the LEF has one gate
area for every layer, so the bound of the tightest layer (met3 inside the
partition) holds the cuts above it too.

* Run ``eco-top-1`` (commit 00af831, 4 threads) placed no diode for that pin,
  since a cut has no wire to lie under. The net was routed again, the check
  still found it, and the stage's ``repair_antennas`` rounds raised the
  router's violations from 8 to 18, 201 and then 1,292. The run was stopped.
* Run ``eco-top-2`` (commit 8d56b7b) placed two diodes under the met4 below
  the cut. The stage's first detailed route of the changed nets ended with 8
  violations, the check again found one net, and the repair rounds grew to
  320 violations. The run was stopped.

Cause of the violations
-----------------------

The violations that the last report of ``eco-top-2`` lists lay near the
south-east corner of ``u_sector0``, over 1 mm from the antenna net. Run
``eco-drt-probe`` (a script outside the flow, 4 threads) read the ECO top's
start, routed the antenna net again with no diode and ran three router
iterations: 9 violations, then one that stayed, ``net7207`` against
``u_sector0`` on met1.

The changed partition's obstructions start 0.01 um above its south edge,
where the frozen ones started 0.155 um above it. ``net7207`` of the rebuilt
top ends a met1 stub 0.16 um east and 0.11 um south of the corner of
``u_sector0``'s met1 obstruction, 0.19 um corner to corner. The router
flags that, which fits the spacing of wide metal, 0.28 um on met1; the frozen
obstruction's corner was 0.30 um away, and the frozen top routed clean. The
stage's list of nets near the new obstructions grew each obstruction by the
minimum spacing of 0.14 um, so the net kept its wire. The router could not
clear a violation against a fixed obstruction, and the rounds of its antenna
repair grew the violations around it.

A third fault showed once those were mended. Run ``eco-top-3`` (the working
tree of commit 82d603c without its fill change) routed clean and then failed
its placement check after fill: two fillers lay over two of the new diodes.
The placer keeps the cells of its last run (the stage's legalization of
repaired cells), and ``filler_placement`` took the sites of cells added since
as free. Run ``fill-probe`` (a script outside the flow) added one diode to the
start after a placer run: fill covered it, and a second placer run with every
cell locked before fill left it clear.

Fix
---

* ``flow/eco/top_master.tcl`` grows each partition obstruction by the
  layer's spacing for the obstruction's width, the wide-metal row of the
  spacing table. The list then names ``net7207``, and the stage routes it
  again.
* ``flow/eco/top_eco.tcl`` gives the pins over either check diodes under
  their wires and routes their nets again, at most three rounds, as the
  frozen top's clean-up stage does; the router's own antenna repair is no
  longer used. Violations left after that get rounds on the nets within 2, 5
  and 10 um of them. The stage fails, with its database in
  ``unfinished.odb``, if a violation or an antenna net is left.
* Before fill the stage runs the placer once with every cell locked, so that
  fill sees the diodes.

Runs of the ECO top
-------------------

Run ``eco-top-3`` routed ``net7207`` and the antenna net again with two
diodes: 17 violations in the first iteration, 0 at the end. The top's own
check then found the antenna net over on met3, its second round placed two
more diodes under the met3 near the pin, and the route ended with 0
violations and 0 nets over by both checks. The fill check failed as above.

Run ``eco-top-4`` (commit 82d603c, ``make eco-top``, 4 threads) repeated
that route exactly: 4 diodes added, no other cell changed, 2 nets routed
again, one antenna round, no violation round, 0 violations, 0 antenna nets.
The stage script took 4 minutes and ``make eco-top`` 21. Its own timing
check of the result gave func ss setup +0.593 ns and func ff hold +0.078 ns,
as its start did to within 0.004 ns (flow parasitics).

Run ``make-signoff-16`` (``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=6`` at commit 82d603c, flow stages from their stamps, two
lanes) passed every step in 31 minutes:

.. code-block:: text

   level / check        result
   trg_sector           SIGNOFF PASS, 28 checks: +0.108 ns, +0.039 ns, 24.98 mW
   trg_top              SIGNOFF PASS, 30 checks: +0.492 ns, +0.073 ns, 176.63 mW
   trg_sector_eco       SIGNOFF PASS, 29 checks: +0.057 ns, +0.042 ns, 25.52 mW
   trg_top_eco          SIGNOFF PASS, 31 checks: +0.524 ns, +0.073 ns, 178.77 mW
   flat-timing          PASS: +0.429 ns, +0.078 ns; across +0.429 and +0.484 ns
   flat-timing-eco      PASS: +0.501 ns, +0.078 ns; across +0.501 and +0.488 ns
   check-antenna        PASS, 0 faults in trg_top (5 minutes)
   check-antenna-eco    PASS, 0 faults in trg_top_eco (6 minutes)
   check-ir-split-eco   PASS: VDD 0.0334% + 0.0297%, VSS 0.0478% + 0.0520%
   scan-top-eco         PASS, 8 chains, 2,801 shift cycles
   check-frozen-list    PASS

The other steps (scan at both levels, scan inputs, floorplan, four-state on
both designs, routed layout on both tops, IR split of the frozen design)
passed as well. Setup and hold are sign-off's, func ss and func ff; the top
figures rest on the SRAMs' typical view, so they are estimates.

Run ``release-eco-16`` (``signoff run signoff/trg_sector_eco.toml --release``
and ``signoff run signoff/trg_top_eco.toml --release``, each with its own
``--out`` and 6 cores, on the outputs of ``make-signoff-16``) gave SIGNOFF
PASS at both ECO levels, 30 and 32 checks.

Not run or not checked
======================

* The flat check reads side-area ratios of li1 and the five metals only. The
  cut-area ratios of contacts and vias are left to the top's
  ``check_antennas``, which sees a partition's cuts only through the LEF.
* Gate areas in the flat check are drawn areas (poly over diffusion), so they
  can differ from the cells' ``ANTENNAGATEAREA``.
* The flat check of a GDS streamed from the router's database before the
  clean-up (``antenna-flat-3``) was stopped after 48 minutes on one thread
  with no result, so the check has not been seen to find the polar fault in
  a real layout. The drawn case and the clean-up stage's own check, which
  flagged the four polar inputs, are the evidence.
* The one gate area of the partition LEF holds the cuts and layers above an
  input's tightest layer more tightly than the rule. The ECO top meets that
  bound with 4 diodes on ``patch_code[41]``; how many of them the rule alone
  needs was not worked out.

Before the ECO top was built, the frozen levels' own checks were run by hand
at commit 8d56b7b on the rebuilt top (``own-checks-16``):

.. code-block:: text

   check               result
   scan-shift-sector   PASS, 4 chains
   scan-shift-top      PASS, 8 chains, 2,765 shift cycles
   check-scan-inputs   PASS, 8 ports reach 8 scan data pins, each enabled by scan_en
   check-floorplan     PASS, both levels
   xcheck              PASS
   flat-timing         PASS: func ss setup +0.429 ns, ff hold +0.078 ns;
                       across the boundary +0.429 and +0.484 ns; 0.235 ns skew at ss
   check-routed        PASS, both levels
   check-ir-split      PASS: VDD 0.0334% + 0.0296%, VSS 0.0478% + 0.0518%
   check-antenna       PASS, 0 faults (7 minutes)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``make-signoff-15``)
     - this change
   * - flat antenna faults, frozen top
     - 1 (``polar_out[0]``, 4,004 against 3,130 on met4, by the check of
       the merged GDS that found it)
     - 0 (``antenna-flat-2``)
   * - top route stage
     - 215 minutes, 5-minute clean-up (``top-route-9``, ``top-route-10``)
     - 102 minutes, 12-minute clean-up (``top-route-12``, ``top-clean-3``)
   * - antenna diodes and jumpers of the top's route
     - not recorded
     - 2,259 diodes, 717 jumpers
   * - trg_top setup, hold, power
     - +0.389 ns, +0.067 ns, 176.55 mW
     - +0.492 ns, +0.073 ns, 176.63 mW (``signoff-top-16``)
   * - flat timing, frozen top
     - +0.345 ns, +0.075 ns
     - +0.429 ns, +0.078 ns
   * - trg_top_eco setup, hold, power
     - +0.421 ns, +0.067 ns, 178.70 mW; SIGNOFF PASS, 31 checks
     - +0.524 ns, +0.073 ns, 178.77 mW; SIGNOFF PASS, 31 checks
       (``make-signoff-16``)
   * - flat antenna faults, ECO top
     - 1 (``polar_out[0]``, as on the frozen top)
     - 0 (``make-signoff-16``)
   * - flat timing, ECO top
     - +0.437 ns, +0.075 ns
     - +0.501 ns, +0.078 ns (``make-signoff-16``)
