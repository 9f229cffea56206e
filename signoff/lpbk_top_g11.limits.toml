kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 8.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 0.909  # speed grade: core clock at 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# pipe ports
[[timing.port]]
name = ["pipe_tx_*", "pipe_rx_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# register ring
[[timing.port]]
name = ["ring_in", "ring_out"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# half the scan shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_line_gbps"
min = 563.0  # 16 lanes x 32 bits / 0.909 ns = 563.2 Gb/s

[[goal]]
figure = "bench_max_mbist_cycles"
max = 25000

# outline at RTL freeze: four partitions, the log region and 12 um channels
[[goal]]
figure = "die_area_um2"
max = 97500.0
