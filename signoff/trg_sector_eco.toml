include = "signoff/trg_sector.limits.toml"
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

# The four copies are placed at the top as before, so the routed partition keeps its outline, its pins
# and their order on each edge, and gains no port. The change adds gates on free sites and spare
# cells, and no flop, so no cell of the start database moves, is removed or is resized, and the clock
# tree keeps its buffers, places and sinks.
[frozen]
start = "$frozen"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO BOUNDS
# The patch maps to 789 gates (3 of them go on spares) and puts an AND gate in front of each of the
# 48 largest-count registers. Electrical repair of the new nets adds about 15 buffers, so the bound on
# added cells leaves about a tenth for repair. Antenna diodes are not counted among added cells. Every
# signal net is routed again: the 30,246 with frozen wires and about 850 new ones, so the bound is that
# sum with a margin of about 1%. Routing only the 1,463 nets with a changed pin, with every other net
# held, did not converge; that miss stays an open item.
[[goal]]
figure = "cells_added"
max = 950

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 31500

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
