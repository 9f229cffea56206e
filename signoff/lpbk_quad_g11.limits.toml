kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x64 = 4.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 0.909  # speed grade: core clock at 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 52% utilization
[[goal]]
figure = "die_area_um2"
max = 16300.0
