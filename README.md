# Pomeroy-TRG

Pomeroy-TRG is the regional topology trigger core of a neutrino detector's trigger ASIC, in sky130hd at
80 MHz. Four deserializer links bring eight photomultiplier hits a clock. Map SRAMs turn each channel into
one of 192 HEALPix sphere patches, four hardened sector partitions count hits over a sliding window, sum
each patch's neighborhood and find hot patches and cluster seeds, and the top forms the cluster total, the
hit-weighted dipole of the twelve face totals and a 32-bit trigger word every clock, 17 clocks after the
hits. Two SRAMs keep the last 1,024 trigger words, frozen on an accepted word and read over AHB-Lite.

![trg_top after routing](runs/trg_top_routed.png)

The routed partition is in `runs/trg_sector_routed.png`, the global-route congestion map of the top in
`runs/trg_top_congestion.png`.

The frozen design is signed off at both levels. `make signoff` on a clean clone of commit 051e345 (run
`make-signoff-5`, 8 threads) built both levels to GDS, and `signoff` gave SIGNOFF PASS for the partition (29
checks) and for the top (31 checks). Every own script passed in the same run: scan shift of every chain of
both levels, the four-state check, the scan input check, the floorplan and routed-layout checks, flat timing
in both modes at ss and ff, and the IR split. `signoff/pending` is empty. On a replaced machine with an empty cache,
`make-signoff-6` (commit 6253cd8) built both frozen levels again and repeated every one of these verdicts and
figures exactly. The partition's routed database of
that build is the frozen database of the late change. The RTL is frozen at commit 00d3703, with one change
under the freeze for revision 2 of the plan: `fab_rst_n` reaches the fabric flops directly, because a
transfer in the first cycles after the bus reset was lost.

The late change (ECO) is written as patches in `eco/` and passes bench, coverage and mutants on the patched
copy. It is **not yet signed off**, and release 1.0 is not made. The partition's change runs as two stamped
stages. The route stage copies the changed cones into the frozen database and routes every net again
around the locked old cells, because routing only the changed nets did not converge; on the rebuilt frozen
database (`eco-sector-8`, in `runs/make_signoff.rst`) it came down from 24,944 violations to 2 in 26 passes
and 148 minutes. The finish stage moves the new flops' scan enables onto the old scan-enable tree, repairs
slew, capacitance and setup, judged on parasitics extracted in sessions of their own (old cells are sized
only in place), adds antenna diodes and fills. Its first sign-off (`signoff-sector-eco-1`) failed on setup at ss
(-0.234 ns), slew, capacitance and met3 minimum area; the finish of `eco-sector-9` then read +0.034 ns
of setup on the flow's extracted timing after two repair rounds, with 2 slew and 1 capacitance pins
still over. The reassembled top now takes the changed partition's LEF into its database, so the four copies
carry its obstructions; a rehearsal passed sign-off's `frozen` and `macros` checks on it. The finish now
repairs on global-route estimates with wider margins, because the repair had fallen back on wire-load
estimates; in a trial one such round cleared the last slew and capacitance pins, and the next stopped on a
global route that misses a pin (RSZ-0074), where the stage now falls back on placement estimates. That
version has not yet run through a whole finish.
The routed change of `eco-sector-8` is drawn in `runs/trg_sector_eco_routed.png`
(`make eco-sector-image`). The ECO levels' sign-off, their hand-off and the release bars are still open.

## Targets and results

Top figures rest on the SRAMs' typical view with a 10% derate, so they are estimates. Runs and commits are
those of `runs/index.rst`.

| target | specification | result | run, commit |
|---|---|---|---|
| trigger clock | 80 MHz at ss 1.60 V 100 C, 5% OCV, 0.35 ns | partition +0.108 ns; top +0.516 ns | `make-signoff-5`, 051e345 |
| hold | at ff, 0.05 ns | partition +0.039 ns; top +0.080 ns | `make-signoff-5`, 051e345 |
| fabric clock | 50 MHz, asynchronous | met in both modes at every corner, crossings pass | `signoff-top-6` |
| throughput | 8 hits and 1 word a clock | 8 hits, 1 word a clock | bench `test=workload`, both levels |
| latency | at most 18 clocks | 17 clocks | bench `test=workload` |
| testbench | all runs pass, coverage 90% | top 16 of 16 runs, 100% lines, 99.2% branches; partition 15 of 15 | `make-signoff-5` |
| partition outline | 1.25:1, 52% starting utilization, 433,300 to 437,700 um2 | 737.84 x 590.24 um (435,503 um2, 1.2501:1), 52.0%, 60.5% routed | `sector-route-5`, e3c55d3 |
| partition pins | top-facing groups on the north half of the W edge | 126 pins from 5 um above the middle of the W edge, checked in CI | `check-floorplan-sector` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `make-signoff-5`, 051e345 |
| top routing | met1 to met5, power on met4 and met5 | 0 violations, DRC and LVS clean, 0 antenna nets | `make-signoff-5` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | `make-signoff-5`, 051e345 |
| long nets | buffered in the side strips and band B | 260 nets and 1 scan exit through 1,621 repeaters; no wire over the array but the ring and polar exchange | `top-route-8` |
| band B | channels sized from the net count and global route | 110 um channels; 369 and 265 nets at the cuts; no overflow | `top-route-8`, `runs/trg_top_congestion.png` |
| channels | at most 40 um | 39.56 um and 38.08 um, no cell | `check-floorplan-top` |
| keep-out | 150 x 150 um at 40% from east, 35% from south | 1197.91 to 1347.91 by 781.80 to 931.80 um on a 2121.52 x 2448.00 um die | `check-floorplan-top` |
| scan | mux-D, chains shift at both levels | partition 4 chains of 879; top chains of 7 partition chains and 1,040 top flops; every scan input reaches only scan data pins | `make-signoff-5` |
| static IR drop | 3% per rail (1.5% top, 1.5% partition) | VDD: top 0.044% plus partition 0.030%; VSS: 0.048% plus 0.052% | `make-signoff-5`, 051e345 |
| flat timing | both levels with extracted parasitics | PASS: setup +0.401 ns, hold +0.086 ns; across the boundary +0.495 and +0.502 ns; partitions 0.209 ns apart at ss | `make-signoff-5`, 051e345 |
| cells | 82,000 estimated | 4 x 29,219 + 9,183 = 126,059 after synthesis, window depth 6 | `make-signoff-5` |

The IR figures feed each supply at every top-level strap, because the chip's bump plan is not given. The
power figure of the workload is 176.9 mW at typical with 6 mW for each SRAM (`make-signoff-5`).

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
netlist with `signoff run --early`, the four-state check, the scan shift of both levels, and three runs that
must fail on bad inputs.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff` on each, and then the
project's own checks: scan shift through every chain of both levels, the four-state check, the scan input
check (`make check-scan-inputs`), the floorplan
and routed-layout checks, flat timing (`make flat-timing`) and the IR split (`make check-ir-split`). Then it
makes the late change (`make eco-sector`, `make eco-sector-abstract`, `make eco-top`) and runs `signoff`
and the same own checks on both ECO levels. It prints a table of every step and fails unless all pass. It
needs `HOME` set, because Magic in the LVS check of `signoff` crashes at start-up without it. `make signoff
SIGNOFF_FLAGS=--record` also writes each level's figures to `runs/signoff.csv`. `make handoff`
collects GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and SDC of each mode of both
levels under `build/handoff`, from the ECO'd design once it is built and from the frozen one before. The
SDC files are written by `write_sdc` from the routed databases and stand alone. The flow also runs by stage:
`make sector-synth` to `make sector-final`, `make sector-abstract`, then `make top-synth` to `make top-final`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with yosys and
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sky130A PDK with
`sky130_sram_macros`.
