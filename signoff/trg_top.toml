include = "signoff/trg_top.limits.toml"
design = "design.json"
patience = 4

[vars]
sector_views = "build/trg_sector/abstract"

[files]
synth = "build/trg_top/results/1_synth.v"
odb = "build/trg_top/results/6_final.odb"
gds = "build/trg_top/results/6_final.gds"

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
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "trg_sector"
lef = "build/kit/trg_sector.lef"
gds = "build/trg_sector/results/6_final.gds"
lib = { slow = "$sector_views/trg_sector_slow.lib", typical = "$sector_views/trg_sector_typical.lib", fast = "$sector_views/trg_sector_fast.lib" }
report = "build/signoff/trg_sector/report.json"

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
