include = "signoff/lpbk_top_x8.limits.toml"
design = "designs/lpbk_top_x8.json"

[files]
synth = "build/lpbk_top_x8/synth/lpbk_top_x8.v"
def = "build/lpbk_top_x8/final.def"
gds = "build/lpbk_top_x8/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/lpbk_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lpbk_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpbk_top_shift.sdc"]

# scan capture between clock domains is timed at the test clock (design review case S5)
[[mode]]
name = "capture"
sdc = ["constraints/lpbk_top_capture.sdc"]

[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# test controls, scan and mbist_done take the PIPE figure in func and mbist
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# the released partition, by its own views and its own sign-off run
[[macro]]
name = "lpbk_quad"
lef = "build/lpbk_quad/views/lpbk_quad.lef"
gds = "build/lpbk_quad/final.gds"
lib = { slow = "build/lpbk_quad/views/lpbk_quad_slow.lib", typical = "build/lpbk_quad/views/lpbk_quad_typical.lib", fast = "build/lpbk_quad/views/lpbk_quad_fast.lib" }
report = "build/signoff/lpbk_quad/report.json"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow after the first global placement"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage", "u_ring.u_core_ready_sync.stage"]
reason = "core reset pin, asserted asynchronously and released through two stages in core_clk, and cleared into the ring domain's core-ready flag"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset_sync.stage"]
reason = "ring reset pin, asserted asynchronously and released through two stages in ring_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["core_rst", "quad_rst_n"]
reason = "the released core reset: the synchronizer's last stage sets the top's reset register asynchronously and feeds the partitions' reset register, which both release on core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the reset synchronizers are bypassed and the ring domain runs on core_clk; the tester drives both reset pins on the shift clock, and the constraints time them as test inputs"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "asynchronous MBIST start pin, synchronized in core_clk before its edge is taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack_q", "u_ring.req_q", "u_ring.core_ready_delay"]
reason = "four-phase handshake of register requests between ring_clk and core_clk, and the core-ready flag, which the core half waits on after its reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_addr", "u_ring.req_wdata", "u_ring.req_write"]
reason = "address, data and direction are held stable while the request is synchronized, and the core half takes them only after its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_response"]
reason = "the core half holds its answer stable from before it raises the acknowledge until the ring half has seen the acknowledge and taken the answer"

# Chains 12 and 13 end on ring endpoint registers, which the stitch by place reaches last at the north
# edge. Their scan_out ports are tester outputs, sampled in shift, where the ring domain runs on core_clk.
[[crossing]]
scheme = "other"
from = ["u_ring.byte_in[6]", "u_ring.packet_addr[12]"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "the last registers of scan chains 12 and 13 drive scan_out[12] and [13], which the tester samples only in shift, where test_mode hands the ring domain to core_clk; in func and mbist the ports carry no data that is read, and the constraints bound the path to one core period like the other ring-to-core paths"

# supply feed points
# feed points on the M9 straps under each bump pad, written by scripts/bump_sources.py --centred from the routed top
[power]
# bump pattern centred on the die, first column at x = 20.913 um
# VDD: 20 bumps, 66 points
sources.VDD = [["M9", 16.040, 12.6], ["M9", 21.440, 12.6], ["M9", 26.840, 12.6], ["M9", 113.240, 12.6], ["M9", 118.640, 12.6], ["M9", 124.040, 12.6], ["M9", 129.440, 12.6], ["M9", 215.840, 12.6], ["M9", 221.240, 12.6], ["M9", 226.640, 12.6], ["M9", 313.040, 12.6], ["M9", 318.440, 12.6], ["M9", 323.840, 12.6], ["M9", 329.240, 12.6], ["M9", 91.640, 37.6], ["M9", 97.040, 37.6], ["M9", 102.440, 37.6], ["M9", 188.840, 37.6], ["M9", 194.240, 37.6], ["M9", 199.640, 37.6], ["M9", 291.440, 37.6], ["M9", 296.840, 37.6], ["M9", 302.240, 37.6], ["M9", 388.640, 37.6], ["M9", 394.040, 37.6], ["M9", 399.440, 37.6], ["M9", 64.640, 62.6], ["M9", 70.040, 62.6], ["M9", 75.440, 62.6], ["M9", 167.240, 62.6], ["M9", 172.640, 62.6], ["M9", 178.040, 62.6], ["M9", 264.440, 62.6], ["M9", 269.840, 62.6], ["M9", 275.240, 62.6], ["M9", 367.040, 62.6], ["M9", 372.440, 62.6], ["M9", 377.840, 62.6], ["M9", 37.640, 87.6], ["M9", 43.040, 87.6], ["M9", 48.440, 87.6], ["M9", 53.840, 87.6], ["M9", 140.240, 87.6], ["M9", 145.640, 87.6], ["M9", 151.040, 87.6], ["M9", 237.440, 87.6], ["M9", 242.840, 87.6], ["M9", 248.240, 87.6], ["M9", 253.640, 87.6], ["M9", 340.040, 87.6], ["M9", 345.440, 87.6], ["M9", 350.840, 87.6], ["M9", 16.040, 112.6], ["M9", 21.440, 112.6], ["M9", 26.840, 112.6], ["M9", 113.240, 112.6], ["M9", 118.640, 112.6], ["M9", 124.040, 112.6], ["M9", 129.440, 112.6], ["M9", 215.840, 112.6], ["M9", 221.240, 112.6], ["M9", 226.640, 112.6], ["M9", 313.040, 112.6], ["M9", 318.440, 112.6], ["M9", 323.840, 112.6], ["M9", 329.240, 112.6]]
# VSS: 20 bumps, 64 points
sources.VSS = [["M9", 67.340, 12.6], ["M9", 72.740, 12.6], ["M9", 78.140, 12.6], ["M9", 164.540, 12.6], ["M9", 169.940, 12.6], ["M9", 175.340, 12.6], ["M9", 267.140, 12.6], ["M9", 272.540, 12.6], ["M9", 277.940, 12.6], ["M9", 364.340, 12.6], ["M9", 369.740, 12.6], ["M9", 375.140, 12.6], ["M9", 40.340, 37.6], ["M9", 45.740, 37.6], ["M9", 51.140, 37.6], ["M9", 137.540, 37.6], ["M9", 142.940, 37.6], ["M9", 148.340, 37.6], ["M9", 153.740, 37.6], ["M9", 240.140, 37.6], ["M9", 245.540, 37.6], ["M9", 250.940, 37.6], ["M9", 337.340, 37.6], ["M9", 342.740, 37.6], ["M9", 348.140, 37.6], ["M9", 353.540, 37.6], ["M9", 13.340, 62.6], ["M9", 18.740, 62.6], ["M9", 24.140, 62.6], ["M9", 29.540, 62.6], ["M9", 115.940, 62.6], ["M9", 121.340, 62.6], ["M9", 126.740, 62.6], ["M9", 213.140, 62.6], ["M9", 218.540, 62.6], ["M9", 223.940, 62.6], ["M9", 229.340, 62.6], ["M9", 315.740, 62.6], ["M9", 321.140, 62.6], ["M9", 326.540, 62.6], ["M9", 88.940, 87.6], ["M9", 94.340, 87.6], ["M9", 99.740, 87.6], ["M9", 191.540, 87.6], ["M9", 196.940, 87.6], ["M9", 202.340, 87.6], ["M9", 288.740, 87.6], ["M9", 294.140, 87.6], ["M9", 299.540, 87.6], ["M9", 391.340, 87.6], ["M9", 396.740, 87.6], ["M9", 402.140, 87.6], ["M9", 67.340, 112.6], ["M9", 72.740, 112.6], ["M9", 78.140, 112.6], ["M9", 164.540, 112.6], ["M9", 169.940, 112.6], ["M9", 175.340, 112.6], ["M9", 267.140, 112.6], ["M9", 272.540, 112.6], ["M9", 277.940, 112.6], ["M9", 364.340, 112.6], ["M9", 369.740, 112.6], ["M9", 375.140, 112.6]]

# the ECO stage against the routed top before it
[frozen]
start = "build/lpbk_top_x8/route.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["eco_spare*"]
reason = "the ECO stage's first change list adds the spare clusters, whose cells and tie nets are all named eco_spare*, and nothing else may change; base_layers is not kept, because the spares take sites that fill cells held"
