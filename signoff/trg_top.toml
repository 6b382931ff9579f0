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
scheme = "reset"
from = ["trig_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released by a reset synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_trig_rst_fab_sync.*"]
to = ["u_trig_down_sync.*"]
reason = "the fabric sees the trigger domain's reset only through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.*"]
reason = "bridge request and acknowledge cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.*"]
reason = "held address, write data and read data are stable while the synchronized request or acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_history.*"]
reason = "the frozen level crosses to fab_clk through a two-flop synchronizer"

[[timing.macro_pin]]
name = ["u_map*.u_ram.u_sram*addr*", "u_map*.u_ram.u_sram*wmask*", "u_history.u_ram*.u_sram*addr*", "u_history.u_ram*.u_sram*wmask*"]
reason = "the SRAM views limit slew on address and mask pins to 0.04 ns, which no cell of the kit meets"
