# x8 derivative lpbk_top_x8: two released partitions and a smaller top (specification, section x8 derivative)
# The RTL, bench and model stay as released. The derivative's changes are patches applied to a copy under
# build/ on top of ECO 1's, and the partition is the released one, read from its own build.
X8 = $(BUILD)/lpbk_top_x8
X8_DIR = derivative/lpbk_top_x8
X8_SRC = $(X8)/src
X8_PATCHES = $(ECO1_PATCHES) $(X8_DIR)/rtl.patch $(X8_DIR)/bench.patch
X8_RTL_ADDED = rtl/lpbk_x8_pkg.sv rtl/lpbk_top_x8.sv
X8_RTL := $(call packages_first,$(filter-out $(X8_SRC)/rtl/lpbk_top.sv,$(RTL:%=$(X8_SRC)/%)) $(X8_RTL_ADDED:%=$(X8_SRC)/%))
X8_BENCH_ADDED =
X8_BENCH := $(BENCH:%=$(X8_SRC)/%) $(X8_BENCH_ADDED:%=$(X8_SRC)/%)
X8_TESTS = $(ECO1_TESTS) x8_map log_full mbist_fault_x8 derivative

.PHONY: x8-src x8-synth x8-sim

x8-src: $(X8_SRC)/patched
x8-synth: $(X8)/synth/lpbk_top_x8.v
x8-sim: $(X8_TESTS:%=$(X8)/sim/%.passed)

# the patched copy of the sources
$(X8_SRC)/patched: $(X8)/src.inputs
	rm -rf $(X8_SRC)
	mkdir -p $(X8_SRC)
	cp -r rtl tb model tests $(X8_SRC)
	for patch in $(X8_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(X8_SRC) < $$patch || exit 1; done
	touch $@

$(X8)/src.inputs: INPUTS = $(ECO1_BASE_SOURCES) $(X8_PATCHES)
$(X8)/src.inputs: SETTINGS = x8 sources

$(X8_RTL) $(X8_BENCH): $(X8_SRC)/patched ;

# the derivative's testbench on its RTL, one run a test
$(X8)/sim/%.passed: $(X8)/sim.inputs
	mkdir -p $(@D)
	$(SIM) sim $(X8_RTL) $(X8_BENCH) --top lpbk_tb --seed $(SEED) +test=$* 2>&1 | tee $(@D)/$*.log
	grep -q '^BENCH PASS' $(@D)/$*.log
	touch $@

$(X8)/sim.inputs: $(X8_SRC)/patched
$(X8)/sim.inputs: INPUTS = $(X8_RTL) $(X8_BENCH) tools/tools.mk
$(X8)/sim.inputs: SETTINGS = $(shell $(SIM) --version) seed $(SEED)

# synthesis of the derivative's top, with the partition as a black box
$(X8)/synth/lpbk_top_x8.v: SDC = constraints/lpbk_top_func.sdc
$(X8)/synth/lpbk_top_x8.v: BOXES = lpbk_quad
$(X8)/synth/lpbk_top_x8.v: RTL = $(X8_RTL)
$(X8)/synth/lpbk_top_x8.v: $(X8)/synth.inputs
	$(synthesize_g11)

$(X8)/synth.inputs: $(X8_SRC)/patched
$(X8)/synth.inputs: INPUTS = $(X8_RTL) $(G11_SYNTH_INPUTS) $(wildcard constraints/lpbk_top_*.sdc)
$(X8)/synth.inputs: SETTINGS = $(shell $(SYNTH) --version)
