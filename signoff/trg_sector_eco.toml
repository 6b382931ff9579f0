include = ["signoff/trg_sector.limits.toml", "signoff/trg_sector_eco_frozen.toml"]
design = "build/eco/src/designs/trg_sector_eco.json"
patience = 2

# Written by the ECO stage (make eco-sector): the patched netlist from make eco-synth, then the frozen
# routed database with the changed cones copied in and routed. A rehearsal on another copy sets
# both variables (-D eco_work=... -D frozen=...).
[vars]
eco_work = "build/eco/trg_sector"
frozen = "build/trg_sector/results/6_final.odb"

[files]
synth = "$eco_work/results/1_synth.v"
odb = "$eco_work/results/6_final.odb"
gds = "$eco_work/results/6_final.gds"

# FROZEN
# The four copies are placed at the top as before, so the routed partition keeps its outline, its pins
# and their order on each edge, and gains no port. The ECO moves no cell of the start database, and
# its clock tree keeps its buffers and places. The [frozen] table is generated into
# signoff/trg_sector_eco_frozen.toml (make eco-frozen-list), whose exceptions are exactly the cells
# that the ECO stage removes, by name, and the 48 new `supported` flops, which are new sinks of old
# clock leaves. The stage also removes the 11 antenna diodes on the dead nets, which the check does
# not count. Metal is not kept: every signal and clock net is routed again around the locked old
# cells, because routing only the changed nets over the frozen wires did not converge.

# ECO BOUNDS
# The change adds 1,118 gates for the new cones (8 more go on spares), 20 slew repair buffers and 48
# flops, 1,186 cells, and removes the 367 gates and buffers of the old seed tallies. Repair after
# routing adds buffers (50 in eco-sector-10: 18 by repair, 31 on old drivers, 1 in the clean-up)
# and sizes old cells where their row has room (41 there), so the bounds leave room for about
# three times that. Cells are removed only as the [frozen] table lists them. Antenna diodes are not
# counted among added or removed cells. No old cell moves. Every signal and clock net is routed
# again (see the [frozen] table), so the bound on rerouted nets is the count of such nets in the
# changed partition, 32,040.
[[goal]]
figure = "cells_added"
max = 1350

[[goal]]
figure = "cells_removed"
max = 367

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 120

[[goal]]
figure = "nets_rerouted"
max = 32040

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/trg_sector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_sector_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

[[timing.port]]
name = "patch_*"
modes = ["func"]
input_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "hot_threshold*"
modes = ["func"]
input_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "sector_id*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "trig_rst_n"
modes = ["func"]
input_ns = [0.0, 7.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 7.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 7.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.1, 7.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "ring*_in*"
modes = ["func"]
input_ns = [-0.1, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "polar_in*"
modes = ["func"]
input_ns = [-0.1, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "report_*"
modes = ["func"]
output_ns = [0.0, 7.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.2, 7.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "ring*_out*"
modes = ["func"]
output_ns = [-0.2, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "polar_out*"
modes = ["func"]
output_ns = [-0.2, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.1, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.2, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "trig_clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
