kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

# The tile outline: 3:2 at 56% final utilization of its measured cell area.
[[goal]]
figure = "die_area_um2"
max = 8200
