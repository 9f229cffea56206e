include = "signoff/lpbk_top.limits.toml"
design = "design.json"

[files]
synth = "build/lpbk_top/synth/lpbk_top.v"
def = "build/lpbk_top/final.def"
gds = "build/lpbk_top/final.gds"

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

# the hardened partition, by its own views
[[macro]]
name = "lpbk_quad"
lef = "build/lpbk_quad/views/lpbk_quad.lef"
gds = "build/lpbk_quad/final.gds"
lib = { slow = "build/lpbk_quad/views/lpbk_quad_slow.lib", typical = "build/lpbk_quad/views/lpbk_quad_typical.lib", fast = "build/lpbk_quad/views/lpbk_quad_fast.lib" }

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

# supply feed points
# feed points on the M9 straps under each bump pad, written by scripts/bump_sources.py
[power]
# VDD: 39 bumps, 125 points
sources.VDD = [["M9", 5.240, 12.6], ["M9", 10.640, 12.6], ["M9", 16.040, 12.6], ["M9", 107.840, 12.6], ["M9", 113.240, 12.6], ["M9", 118.640, 12.6], ["M9", 205.040, 12.6], ["M9", 210.440, 12.6], ["M9", 215.840, 12.6], ["M9", 307.640, 12.6], ["M9", 313.040, 12.6], ["M9", 318.440, 12.6], ["M9", 404.840, 12.6], ["M9", 410.240, 12.6], ["M9", 415.640, 12.6], ["M9", 507.440, 12.6], ["M9", 512.840, 12.6], ["M9", 518.240, 12.6], ["M9", 604.640, 12.6], ["M9", 610.040, 12.6], ["M9", 615.440, 12.6], ["M9", 707.240, 12.6], ["M9", 712.640, 12.6], ["M9", 718.040, 12.6], ["M9", 80.840, 37.6], ["M9", 86.240, 37.6], ["M9", 91.640, 37.6], ["M9", 183.440, 37.6], ["M9", 188.840, 37.6], ["M9", 194.240, 37.6], ["M9", 280.640, 37.6], ["M9", 286.040, 37.6], ["M9", 291.440, 37.6], ["M9", 383.240, 37.6], ["M9", 388.640, 37.6], ["M9", 394.040, 37.6], ["M9", 480.440, 37.6], ["M9", 485.840, 37.6], ["M9", 491.240, 37.6], ["M9", 583.040, 37.6], ["M9", 588.440, 37.6], ["M9", 593.840, 37.6], ["M9", 680.240, 37.6], ["M9", 685.640, 37.6], ["M9", 691.040, 37.6], ["M9", 53.840, 62.6], ["M9", 59.240, 62.6], ["M9", 64.640, 62.6], ["M9", 70.040, 62.6], ["M9", 156.440, 62.6], ["M9", 161.840, 62.6], ["M9", 167.240, 62.6], ["M9", 253.640, 62.6], ["M9", 259.040, 62.6], ["M9", 264.440, 62.6], ["M9", 269.840, 62.6], ["M9", 356.240, 62.6], ["M9", 361.640, 62.6], ["M9", 367.040, 62.6], ["M9", 453.440, 62.6], ["M9", 458.840, 62.6], ["M9", 464.240, 62.6], ["M9", 469.640, 62.6], ["M9", 556.040, 62.6], ["M9", 561.440, 62.6], ["M9", 566.840, 62.6], ["M9", 653.240, 62.6], ["M9", 658.640, 62.6], ["M9", 664.040, 62.6], ["M9", 669.440, 62.6], ["M9", 755.840, 62.6], ["M9", 761.240, 62.6], ["M9", 766.640, 62.6], ["M9", 32.240, 87.6], ["M9", 37.640, 87.6], ["M9", 43.040, 87.6], ["M9", 129.440, 87.6], ["M9", 134.840, 87.6], ["M9", 140.240, 87.6], ["M9", 145.640, 87.6], ["M9", 232.040, 87.6], ["M9", 237.440, 87.6], ["M9", 242.840, 87.6], ["M9", 329.240, 87.6], ["M9", 334.640, 87.6], ["M9", 340.040, 87.6], ["M9", 345.440, 87.6], ["M9", 431.840, 87.6], ["M9", 437.240, 87.6], ["M9", 442.640, 87.6], ["M9", 529.040, 87.6], ["M9", 534.440, 87.6], ["M9", 539.840, 87.6], ["M9", 545.240, 87.6], ["M9", 631.640, 87.6], ["M9", 637.040, 87.6], ["M9", 642.440, 87.6], ["M9", 728.840, 87.6], ["M9", 734.240, 87.6], ["M9", 739.640, 87.6], ["M9", 745.040, 87.6], ["M9", 5.240, 112.6], ["M9", 10.640, 112.6], ["M9", 16.040, 112.6], ["M9", 107.840, 112.6], ["M9", 113.240, 112.6], ["M9", 118.640, 112.6], ["M9", 205.040, 112.6], ["M9", 210.440, 112.6], ["M9", 215.840, 112.6], ["M9", 307.640, 112.6], ["M9", 313.040, 112.6], ["M9", 318.440, 112.6], ["M9", 404.840, 112.6], ["M9", 410.240, 112.6], ["M9", 415.640, 112.6], ["M9", 507.440, 112.6], ["M9", 512.840, 112.6], ["M9", 518.240, 112.6], ["M9", 604.640, 112.6], ["M9", 610.040, 112.6], ["M9", 615.440, 112.6], ["M9", 707.240, 112.6], ["M9", 712.640, 112.6], ["M9", 718.040, 112.6]]
# VSS: 39 bumps, 128 points
sources.VSS = [["M9", 56.540, 12.6], ["M9", 61.940, 12.6], ["M9", 67.340, 12.6], ["M9", 153.740, 12.6], ["M9", 159.140, 12.6], ["M9", 164.540, 12.6], ["M9", 169.940, 12.6], ["M9", 256.340, 12.6], ["M9", 261.740, 12.6], ["M9", 267.140, 12.6], ["M9", 353.540, 12.6], ["M9", 358.940, 12.6], ["M9", 364.340, 12.6], ["M9", 369.740, 12.6], ["M9", 456.140, 12.6], ["M9", 461.540, 12.6], ["M9", 466.940, 12.6], ["M9", 553.340, 12.6], ["M9", 558.740, 12.6], ["M9", 564.140, 12.6], ["M9", 569.540, 12.6], ["M9", 655.940, 12.6], ["M9", 661.340, 12.6], ["M9", 666.740, 12.6], ["M9", 758.540, 12.6], ["M9", 763.940, 12.6], ["M9", 769.340, 12.6], ["M9", 29.540, 37.6], ["M9", 34.940, 37.6], ["M9", 40.340, 37.6], ["M9", 45.740, 37.6], ["M9", 132.140, 37.6], ["M9", 137.540, 37.6], ["M9", 142.940, 37.6], ["M9", 229.340, 37.6], ["M9", 234.740, 37.6], ["M9", 240.140, 37.6], ["M9", 245.540, 37.6], ["M9", 331.940, 37.6], ["M9", 337.340, 37.6], ["M9", 342.740, 37.6], ["M9", 429.140, 37.6], ["M9", 434.540, 37.6], ["M9", 439.940, 37.6], ["M9", 445.340, 37.6], ["M9", 531.740, 37.6], ["M9", 537.140, 37.6], ["M9", 542.540, 37.6], ["M9", 628.940, 37.6], ["M9", 634.340, 37.6], ["M9", 639.740, 37.6], ["M9", 645.140, 37.6], ["M9", 731.540, 37.6], ["M9", 736.940, 37.6], ["M9", 742.340, 37.6], ["M9", 7.940, 62.6], ["M9", 13.340, 62.6], ["M9", 18.740, 62.6], ["M9", 105.140, 62.6], ["M9", 110.540, 62.6], ["M9", 115.940, 62.6], ["M9", 207.740, 62.6], ["M9", 213.140, 62.6], ["M9", 218.540, 62.6], ["M9", 304.940, 62.6], ["M9", 310.340, 62.6], ["M9", 315.740, 62.6], ["M9", 407.540, 62.6], ["M9", 412.940, 62.6], ["M9", 418.340, 62.6], ["M9", 504.740, 62.6], ["M9", 510.140, 62.6], ["M9", 515.540, 62.6], ["M9", 607.340, 62.6], ["M9", 612.740, 62.6], ["M9", 618.140, 62.6], ["M9", 704.540, 62.6], ["M9", 709.940, 62.6], ["M9", 715.340, 62.6], ["M9", 720.740, 62.6], ["M9", 83.540, 87.6], ["M9", 88.940, 87.6], ["M9", 94.340, 87.6], ["M9", 180.740, 87.6], ["M9", 186.140, 87.6], ["M9", 191.540, 87.6], ["M9", 283.340, 87.6], ["M9", 288.740, 87.6], ["M9", 294.140, 87.6], ["M9", 380.540, 87.6], ["M9", 385.940, 87.6], ["M9", 391.340, 87.6], ["M9", 483.140, 87.6], ["M9", 488.540, 87.6], ["M9", 493.940, 87.6], ["M9", 580.340, 87.6], ["M9", 585.740, 87.6], ["M9", 591.140, 87.6], ["M9", 682.940, 87.6], ["M9", 688.340, 87.6], ["M9", 693.740, 87.6], ["M9", 56.540, 112.6], ["M9", 61.940, 112.6], ["M9", 67.340, 112.6], ["M9", 153.740, 112.6], ["M9", 159.140, 112.6], ["M9", 164.540, 112.6], ["M9", 169.940, 112.6], ["M9", 256.340, 112.6], ["M9", 261.740, 112.6], ["M9", 267.140, 112.6], ["M9", 353.540, 112.6], ["M9", 358.940, 112.6], ["M9", 364.340, 112.6], ["M9", 369.740, 112.6], ["M9", 456.140, 112.6], ["M9", 461.540, 112.6], ["M9", 466.940, 112.6], ["M9", 553.340, 112.6], ["M9", 558.740, 112.6], ["M9", 564.140, 112.6], ["M9", 569.540, 112.6], ["M9", 655.940, 112.6], ["M9", 661.340, 112.6], ["M9", 666.740, 112.6], ["M9", 758.540, 112.6], ["M9", 763.940, 112.6], ["M9", 769.340, 112.6]]

# the ECO stage against the routed top before it
[frozen]
start = "build/lpbk_top/route.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["eco_spare*"]
reason = "the ECO stage's first change list adds the spare clusters, whose cells and tie nets are all named eco_spare*, and nothing else may change; base_layers is not kept, because the spares take sites that fill cells held"
