include = "signoff/trg_top.limits.toml"
design = "build/eco/src/designs/trg_top_eco.json"
patience = 4

# Views of the partition after the ECO, written by make eco-sector-abstract from its ECO database,
# and the top's kit with the partition's LEF annotated with antenna areas.
[vars]
sector_views = "build/eco/trg_sector/abstract"
kit = "build/eco/kit"

# Written by make eco-top, which reassembles the four copies of the changed partition in the closed
# top. The top's own netlist before layout is the frozen one.
[files]
synth = "build/eco/trg_top/results/1_synth.v"
odb = "build/eco/trg_top/results/6_final.odb"
gds = "build/eco/trg_top/results/6_final.gds"

# The top's own logic does not change, and its die, pins and clock tree stay as they are. The start
# is the closed top's DEF, which its final report writes from the same database. The ECO's database
# is built from that DEF with the changed partition's LEF, so the four copies take its obstructions.
# Where nothing needs repair, placement and wiring are the closed top's.
[frozen]
start = "build/trg_top/results/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "netlist, placement and base_layers are not kept because the stage repairs the paths that the new partition views leave below the target. Hold repair adds buffers and setup repair resizes cells and swaps their pins, a resized cell is legalized to a nearby site, and the nets of every changed cell are routed again. Registers and the clock network are not touched and no start cell is removed. The goals bound the change. Where nothing needs repair, the stage keeps the start placement and wiring."

# ECO GOALS
# The bounds allow a repair of a few dozen boundary paths and remove nothing.
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 25

[[goal]]
figure = "cells_moved"
max = 25

[[goal]]
figure = "nets_rerouted"
max = 100

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/trg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_top_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "trg_sector"
lef = "$kit/trg_sector.lef"
gds = "build/eco/trg_sector/results/6_final.gds"
lib = { slow = "$sector_views/trg_sector_slow.lib", typical = "$sector_views/trg_sector_typical.lib", fast = "$sector_views/trg_sector_fast.lib" }
report = "build/signoff/trg_sector_eco/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "functional mode holds scan_en low, so no flop captures scan_in and its setup is not timed there; shift mode times it against its clock, and make check-scan-inputs shows that every scan input reaches only scan data pins enabled by scan_en"

[[crossing]]
scheme = "reset"
from = ["trig_rst_n"]
modes = ["func"]
reason = "the trigger reset asserts asynchronously and is released by a reset synchronizer in each clock domain (u_trig_rst_sync on trig_clk, u_trig_rst_fab_sync on fab_clk). fab_rst_n is not one: it is the AHB-Lite bus reset, released on a fab_clk edge and timed against fab_clk at the fabric flops like the other AHB inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.req", "u_cfg_bridge.ack"]
reason = "bridge request and acknowledge cross through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_history.frozen"]
reason = "the frozen level crosses to fab_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.address", "u_cfg_bridge.write", "u_cfg_bridge.write_data", "u_cfg_bridge.response_data", "u_cfg_bridge.response_error"]
reason = "held address, write data and read data are stable while the synchronized request or acknowledge is high"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers take write data bits 7 to 0 and ignore the rest, and a SEQ transfer is handled like NONSEQ, as the interface description states"

[[timing.macro_pin]]
name = ["u_map*.u_ram.u_sram*addr*", "u_map*.u_ram.u_sram*wmask*", "u_history.u_ram*.u_sram*addr*", "u_history.u_ram*.u_sram*wmask*"]
reason = "the SRAM views limit slew on address and mask pins to 0.04 ns, which no cell of the kit meets"
