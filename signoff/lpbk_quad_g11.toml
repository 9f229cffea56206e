include = "signoff/lpbk_quad_g11.limits.toml"
design = "designs/lpbk_quad_g11.json"

[files]
synth = "build/lpbk_quad_g11/synth/lpbk_quad.v"
def = "build/lpbk_quad_g11/final.def"
gds = "build/lpbk_quad_g11/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/g11/lpbk_quad_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/g11/lpbk_quad_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g11/lpbk_quad_shift.sdc"]

# scan capture between clock domains is timed at the test clock (design review case S5)
[[mode]]
name = "capture"
sdc = ["constraints/g11/lpbk_quad_capture.sdc"]

[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# partition budgets, derived in the specification, section Timing budgets
[[timing.port]]
name = ["pipe_tx_*", "pipe_rx_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow after the first global placement"

[[allow]]
what = "constant_output"
names = ["rec_data[5]", "rec_data[6]", "rec_data[7]", "rec_data[8]", "rec_data[83]", "rec_data[84]"]
reason = "a partition's record carries its local lane in bits 82 and 81 and no age flags; the top fills the global lane bits 84 and 83 and the log fills the age at bits 8 to 5"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or clock mux for test_mode to bypass; the pin is kept so that both levels carry the same test controls"

# the ECO stage against the routed partition before it
[frozen]
start = "build/lpbk_quad_g11/route.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["eco_spare*"]
reason = "the ECO stage's first change list adds the spare clusters, whose cells and tie nets are all named eco_spare*, and nothing else may change; base_layers is not kept, because the spares take sites that fill cells held"
