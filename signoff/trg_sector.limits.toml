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
