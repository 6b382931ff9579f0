include = "signoff/trg_sector.limits.toml"
design = "designs/trg_sector.json"
patience = 2

[files]
synth = "build/trg_sector/results/1_synth.v"
odb = "build/trg_sector/results/6_final.odb"
gds = "build/trg_sector/results/6_final.gds"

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
