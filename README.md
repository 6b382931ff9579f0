# Pomeroy-TRG

Pomeroy-TRG is the regional topology trigger core of a neutrino detector's trigger ASIC, in sky130hd at
80 MHz. Four deserializer links bring eight photomultiplier hits a clock. Map SRAMs turn each channel into
one of 192 HEALPix sphere patches, four hardened sector partitions count hits over a sliding window, sum
each patch's neighborhood and find hot patches and cluster seeds, and the top forms the cluster total, the
hit-weighted dipole of the twelve face totals and a 32-bit trigger word every clock, 17 clocks after the
hits. Two SRAMs keep the last 1,024 trigger words, frozen on an accepted word and read over AHB-Lite.

![trg_top with the late change, after routing](runs/trg_top_eco_routed.png)

The global-route congestion map of the top (`top-route-9`, `make top-congestion-map`) is in
`runs/trg_top_congestion.png`.

**Release 1.0** (commit 31e8fa3, which builds it) is the signed-off design with the late change: a seed
also needs at least two neighbors whose window count is not zero. The change was taken as an engineering
change (ECO) on the frozen partition's routed database, with its outline and pins kept, and the four copies
were reassembled at the top. `make signoff` (run `make-signoff-7`, in `runs/make_signoff.rst`) gave SIGNOFF
PASS at all four levels: the frozen partition and top, the changed partition `trg_sector_eco` and the
reassembled top `trg_top_eco`, with every own script passing on both designs, and `signoff run --release`
passed at both ECO levels. That ECO routed every net of the partition again (19,018 nets rerouted), and its
stages took 4 to 5.5 hours.

**Release 1.1** (commit a8beeff) keeps the late change and its ECO stages as release 1.0 made them: the stage
hashes of `eco-sector` and `eco-top` are 1.0's, so the change rebuilds to 1.0's databases and figures. It
adds `make signoff` in two lanes (independent steps side by side), the reassembled top's picture drawn from
its merged GDS, and the record of the work toward an incremental ECO (`runs/eco_incremental.rst`). That work
did not land. A smaller patch that folds the support into the largest-count register (850 cells added, no
flop, no old cell removed or sized) was placed beside the column of the neighborhood sums, whose tracks the
frozen route filled. Routing only its 1,463 nets with a changed pin around the frozen wires ended with 1,166
violations (`make-signoff-8`), and routing every signal net of it again stayed level at about 175 violations
(`make-signoff-9`, `make-signoff-10`) and at about 65 after held rounds (`eco-reroute-9`), where the frozen
partition's own route reaches none. So release 1.1 still routes every net of the partition again (19,018
nets), its ECO stages take 227 minutes at 8 threads against one hour, and `make signoff` from an empty
cache takes 312 minutes with two lanes against five hours; `signoff/pending` lists these misses. Run `make-signoff-12`
(`make signoff` in a fresh clone at 680928d with an empty `build/`, two lanes, 8 threads a flow session, no
stamp set by hand) passed every step in 312 minutes and gave SIGNOFF PASS at all four levels with release 1.0's
figures; `signoff run --release` passed at both ECO levels and `make handoff` wrote the hand-off of the changed
design (`runs/eco_incremental.rst`, section Release 1.1 on release 1.0's ECO stages, with the step table and
the before-and-after table).

**Release 1.2** (this line) mends the map SRAMs' port 0 at the top. A trigger reset inside the access cycle of
a MAP write cleared the bridge's request flops and moved the SRAM's address from the written channel to slot
0's lane channel between clock edges, so the write could land in another channel's entry, which the map keeps
until power-up. Port 0 now takes the bridge's held channel unless slot 0 carries a hit (specification, section
Resets), and `+test=crossings` asserts the reset early, midway and late in that cycle on each link while the
map SRAM's model reports any write input that moves between clock edges. The top is built again from its RTL.
A clean-up stage after routing (`make top-route-clean`) routes the nets around the router's last violations
again, and gives each pin still over the antenna ratio two diodes under its net's own wire. The partitions,
frozen and changed, keep release 1.1's stage hashes. The ECO top routes again every top net that comes nearer
to the changed partition's obstructions than the layer's spacing (one net on this top), and joins its new
fillers to the supplies. The frozen check of `trg_sector_eco` excepts by name exactly the 367 cells that the
ECO stage removes, with the 48 new `supported` flops. Run `make-signoff-15` (`make signoff
SIGNOFF_FLAGS=--record` at commit ad2a653, flow stages from their stamps, two lanes) passed every step in 36
minutes and gave SIGNOFF PASS at all four levels, and `signoff run --release` on its outputs passed at both
ECO levels (`release-eco-15`); `make handoff` then wrote the hand-off of the changed design. The rebuilt top's
route stage took 215 minutes (`top-route-9`) against 30 for release 1.1's, and `make signoff` from an empty
cache has not been timed on it. The record is `runs/map_reset.rst`. No script or patch of an ECO on the old
top is left over, because the top is rebuilt from its RTL.

**Antennas through the partitions** (after release 1.2). A check of the merged GDS found net `polar_out[0]`
over the met4 antenna ratio at `u_sector2/polar_in[0]` on both tops (4,004 against 3,130), which sign-off
passed, because the top's `check_antennas` sees a partition only through its LEF. The top's partition LEF now
gives each input a gate area of 0.06 um2 or less, the top's clean-up stage checks every gate on a net from a
partition output again with the partition's own wires, and `make check-antenna` checks the merged GDS through
every level in KLayout. The frozen top, routed again with these (`top-route-12`, `top-clean-3`), gave SIGNOFF
PASS (`signoff-top-16`: setup +0.492 ns, hold +0.073 ns, 176.63 mW) and 0 faults in the flat check
(`antenna-flat-2`), and the frozen levels' own checks passed on it (`own-checks-16`: flat timing +0.429 ns and
+0.078 ns, IR split 0.063% and 0.100%, 8 scan chains of 2,765 shift cycles). The ECO top is built on it
(`eco-top-4`): its crossing list now grows each partition obstruction by the layer's spacing for the
obstruction's width, which adds one net near `u_sector0`'s new met1 obstruction, its antenna pins take the
diode rounds of the frozen top's clean-up stage, and it fails if a violation or an antenna net is left. Run
`make-signoff-16` (`make signoff SIGNOFF_FLAGS=--record` at commit 82d603c, from stamps, two lanes) passed
every step in 31 minutes, with SIGNOFF PASS at all four levels, `trg_top_eco` at +0.524 ns, +0.073 ns and
178.77 mW, and 0 faults in the flat antenna check of both tops; `signoff run --release` passed at both ECO
levels (`release-eco-16`). The record is `runs/antenna_flat.rst`.

The frozen sources stay as they are; the change is the patches in `eco/`, which `make` applies to a copy.

The RTL is frozen at commit 00d3703, with two changes under the freeze: `fab_rst_n` reaches the fabric flops
directly (revision 2 of the plan), and port 0 of each map SRAM takes the bridge's held channel as its address
unless slot 0 of the link carries a hit (specification, section Resets). The routed ECO partition of release
1.0 is drawn in `runs/trg_sector_eco_routed.png`, and its reassembled top in `runs/trg_top_eco_routed.png`
(the picture above), which `make eco-top-image` draws from the top's merged GDS of `eco-top-4`, with the
changed partition's layout in each copy (met2 and above). The frozen top routed again for antennas
(`top-clean-3`), with the partitions as abstracts, is in `runs/trg_top_routed.png` (`make top-routed-image`),
and the frozen partition
in `runs/trg_sector_routed.png`.

## Targets and results

Figures are those of the design with the late change at commit 82d603c, from `make-signoff-16`, unless
the row names another run; runs are those of `runs/index.rst`. Partition figures are the same as release
1.0's (`make-signoff-7`), 1.1's (`make-signoff-12`) and 1.2's (`make-signoff-15`), since the partitions
keep their stage hashes. Top figures rest on the SRAMs' typical view with a 10% derate, so they are
estimates. The frozen top gave setup +0.492 ns, hold +0.073 ns and 176.63 mW, and flat timing +0.429 ns
and +0.078 ns, in the same run.

| target | specification | result | run, commit |
|---|---|---|---|
| trigger clock | 80 MHz at ss 1.60 V 100 C, 5% OCV, 0.35 ns | partition +0.057 ns; top +0.524 ns | `make-signoff-16` |
| hold | at ff, 0.05 ns | partition +0.042 ns; top +0.073 ns | `make-signoff-16` |
| fabric clock | 50 MHz, asynchronous | met in both modes at every corner, crossings pass | `make-signoff-16` |
| throughput | 8 hits and 1 word a clock | 8 hits, 1 word a clock | bench `test=workload`, both levels |
| latency | at most 18 clocks | 17 clocks | bench `test=workload`, `make-signoff-16` |
| late change | two nonzero neighbors for a seed, in `trg_neighbor` and `trg_classify`, no new port, within 17 clocks | patches in `eco/`; directed cases pass; 17 clocks | `make-signoff-7` |
| testbench | all runs pass, coverage 90% | top 16 of 16 runs, 100% lines, 99.2% branches; partition 15 of 15, 100% lines and branches | `make-signoff-7` (top bench 16 of 16 again in `make-signoff-15`) |
| partition outline | 1.25:1, 52% starting utilization, 433,300 to 437,700 um2 | 737.84 x 590.24 um (435,503 um2, 1.2501:1), 52.0% at the start, 62.2% after the change | `sector-route-5`, `make-signoff-7` |
| partition pins | top-facing groups on the north half of the W edge | 126 pins from 5 um above the middle of the W edge, checked in CI; the change keeps pins and order | `check-floorplan-sector`, `frozen` check |
| partition ECO | on the frozen routed database, outline and pins unchanged | 1,236 cells added, 367 removed, 41 old cells sized in place, 0 moved, 19,018 nets rerouted (every net of the partition; the incremental route of about 3,000 nets is not met, see above) | `make-signoff-7` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` PASS, 30 | `make-signoff-16`, `release-eco-16` |
| top routing | met1 to met5, power on met4 and met5 | 0 violations, DRC and LVS clean, 0 antenna nets; 0 faults in the flat antenna check of the merged GDS of both tops | `make-signoff-16` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; `--release` PASS, 32 | `make-signoff-16`, `release-eco-16` |
| long nets | buffered in the side strips and band B | 260 nets and 1 scan exit through 1,621 repeaters; no wire over the array but the ring and polar exchange | `top-route-9` (repeaters), `top-route-8` (wires over the array) |
| band B | channels sized from the net count and global route | 110 um channels; 384 and 264 nets at the cuts; no overflow | `top-route-9`, `runs/trg_top_congestion.png` |
| channels | at most 40 um | 39.56 um and 38.08 um, no cell | `check-floorplan-top` |
| keep-out | 150 x 150 um at 40% from east, 35% from south | 1197.91 to 1347.91 by 781.80 to 931.80 um on a 2121.52 x 2448.00 um die | `check-floorplan-top` |
| scan | mux-D, chains shift at both levels | partition 4 chains of 891; top 8 chains through the 16 partition chains and 1,040 top flops, 2,801 shift cycles | `make-signoff-16` |
| static IR drop | 3% per rail (1.5% top, 1.5% partition) | VDD: top 0.033% plus partition 0.030%; VSS: 0.048% plus 0.052% | `make-signoff-16` |
| flat timing | both levels with extracted parasitics | PASS: setup +0.501 ns, hold +0.078 ns; across the boundary +0.501 and +0.488 ns; partitions 0.235 ns apart at ss | `make-signoff-16` |
| cells | 82,000 estimated | 4 x 29,954 + 9,175 = 128,991 after synthesis, window depth 6 | `make-signoff-16` |

The IR figures feed each supply at every top-level strap, because the chip's bump plan is not given. The
power figure of the workload is 178.8 mW at typical with 6 mW for each SRAM (`make-signoff-16`), 176.6 mW
before the change.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `trg_neighbor_pkg.sv` is generated by `scripts/gen_neighbor_table.py` |
| `tb/` | the self-checking testbench (`trg_tb`), the four-state check (`trg_xcheck_tb`), SRAM simulation models |
| `model/` | the reference model (Python) |
| `tests/` | model tests, and the testbench's cases generated by `scripts/gen_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and Tcl hooks of each level, and the make fragments of the checks |
| `scripts/` | the project's own checks: floorplan and routed layout, IR split, flat timing, scan shift, four-state |
| `signoff/` | sign-off configurations, the locked limits, and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, run records and layout pictures |

## Use

The landing checks are `make ci` (called by `.ci/run`): generated files against their generators, the
model tests, `signoff run --only lock,design,bench,coverage,mutants` at the top and `lock,design,bench,coverage`
at the partition, the partition through global placement with its floorplan and scan check and
`signoff run --early`, the top placed on the partition's outline with its floorplan check, the top's
netlist with `signoff run --early`, the four-state check, the scan shift of both levels, the flat antenna
check on a drawn case with three faults that it must find (`make check-antenna-case`), and six runs that must
fail on bad inputs.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff` on each, and then the
project's own checks: scan shift through every chain of both levels, the four-state check, the scan input
check (`make check-scan-inputs`), the floorplan
and routed-layout checks, flat timing (`make flat-timing`), the IR split (`make check-ir-split`) and the flat
antenna check of the merged GDS (`make check-antenna`). Then it
makes the late change (`make eco-sector`, `make eco-sector-abstract`, `make eco-top`) and runs `signoff`
and the same own checks on both ECO levels, and compares the changed partition's frozen exceptions
(`signoff/trg_sector_eco_frozen.toml`, written by `make eco-frozen-list`) with the cells that the ECO stage
removed (`make eco-frozen-check`). Independent steps run two at a time (`SIGNOFF_LANES`), so the
partition's ECO runs beside the top's flow. It prints a table of every step and fails unless all pass. It
needs `HOME` set, because Magic in the LVS check of `signoff` crashes at start-up without it. `make signoff
SIGNOFF_FLAGS=--record` also writes each level's figures to `runs/signoff.csv`. `make handoff`
collects GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and SDC of each mode of both
levels under `build/handoff`, from the ECO'd design once it is built and from the frozen one before. The
SDC files are written by `write_sdc` from the routed databases and stand alone. The flow also runs by stage:
`make sector-synth` to `make sector-final`, `make sector-abstract`, then `make top-synth` to `make top-final`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with yosys and
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sky130A PDK with
`sky130_sram_macros`.
