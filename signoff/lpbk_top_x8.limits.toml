kind = "block"
kit = "asap7"
cells = 23000  # twice the planned 11,500 of the derivative's own logic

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
period_ns = 1.0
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
min = 256.0  # 8 lanes x 32 bits / 1.0 ns

[[goal]]
figure = "bench_max_mbist_cycles"
max = 25000

# two partitions, the log region and 12 um channels at the x16 top's height
[[goal]]
figure = "die_area_um2"
max = 55000.0
