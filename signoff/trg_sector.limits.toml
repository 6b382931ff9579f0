kind = "block"
kit = "sky130hd"
cells = 34000

[timing]

[[timing.clock]]
name = "trig_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "trig_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "met4"

[[goal]]
figure = "die_area_um2"
min = 433300.0
max = 437700.0

[[goal]]
figure = "outline_ratio"
value = "die_width_um / die_height_um"
min = 1.245
max = 1.255
