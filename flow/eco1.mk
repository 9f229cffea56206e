# ECO 1, STATUS bit 6, metal-only on the released top (specification, section ECO 1)
# The RTL, bench and layout of release 1.2 stay as they are. The RTL and bench changes are patches,
# applied to a copy under build/, and the layout change is a change list on the top's ECO output.
ECO1 = $(BUILD)/lpbk_top_eco1
ECO1_DIR = eco/lpbk_top_eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/bench.patch
ECO1_RTL := $(RTL:%=$(ECO1_SRC)/%)
ECO1_BENCH := $(BENCH:%=$(ECO1_SRC)/%)
ECO1_CHANGES = $(ECO1_DIR)/status_dropped.tcl
# the release 1.2 tests and the flag's own
ECO1_TESTS = $(TESTS) dropped
# the base's sources, expanded here, since the patched synthesis passes its own RTL down to its prerequisites
ECO1_BASE_SOURCES := $(RTL) $(BENCH) $(wildcard tests/*.sv)

.PHONY: eco1-src eco1-synth eco1-eco eco1-route eco1-gds eco1-sim

eco1-src: $(ECO1_SRC)/patched
eco1-synth: $(ECO1)/synth/lpbk_top.v
eco1-eco: $(ECO1)/eco.timing.rpt
eco1-route: $(ECO1)/final.timing.rpt $(ECO1)/eco1.paths.rpt
eco1-gds: $(ECO1)/final.gds
eco1-sim: $(ECO1_TESTS:%=$(ECO1)/sim/%.passed)

# the patched copy of the sources
$(ECO1_SRC)/patched: $(ECO1)/src.inputs
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

$(ECO1)/src.inputs: INPUTS = $(ECO1_BASE_SOURCES) $(ECO1_PATCHES)
$(ECO1)/src.inputs: SETTINGS = eco1 sources

$(ECO1_RTL) $(ECO1_BENCH): $(ECO1_SRC)/patched ;

# the patched RTL synthesized as the base was, the reference for equivalence of the ECO netlist
$(ECO1)/synth/lpbk_top.v: BOXES = lpbk_quad
$(ECO1)/synth/lpbk_top.v: RTL = $(ECO1_RTL)
$(ECO1)/synth/lpbk_top.v: $(ECO1)/synth.inputs
	$(synthesize)

$(ECO1)/synth.inputs: $(ECO1_SRC)/patched
$(ECO1)/synth.inputs: INPUTS = $(ECO1_RTL) tools/synth.tcl tools/tools.mk $(SDC_HELPER_DIR)/sdc.tcl $(LIBERTY) $(MACRO_LIBERTY) \
    $(call constraints,lpbk_top)
$(ECO1)/synth.inputs: SETTINGS = $(shell $(SYNTH) --version)

# the patched testbench on the patched RTL, one run a test
$(ECO1)/sim/%.passed: $(ECO1)/sim.inputs
	mkdir -p $(@D)
	$(SIM) sim $(ECO1_RTL) $(ECO1_BENCH) --top lpbk_tb --seed $(SEED) +test=$* 2>&1 | tee $(@D)/$*.log
	grep -q '^BENCH PASS' $(@D)/$*.log
	touch $@

$(ECO1)/sim.inputs: $(ECO1_SRC)/patched
$(ECO1)/sim.inputs: INPUTS = $(ECO1_RTL) $(ECO1_BENCH) tools/tools.mk
$(ECO1)/sim.inputs: SETTINGS = $(shell $(SIM) --version) seed $(SEED)

# the change list on the top's ECO output, as make rebuilds it
define eco1_stage
rm -f $2
RESULTS_DIR=$(ECO1) BASE_DB=$(TOP)/eco.odb SDC_FILE=$(TOP_SDC) PARTITION_SLOW_LIB=$(PARTITION_SLOW_LIB) \
    PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) $(PNR) $1 2>&1 | tee $(ECO1)/$(basename $(notdir $1)).log
test -s $2
endef

$(ECO1)/final.def $(ECO1)/final.v $(ECO1)/eco.spef: $(ECO1)/eco.odb ;

$(ECO1)/eco.odb: export ECO_CHANGES = $(ECO1_CHANGES)
$(ECO1)/eco.odb: $(ECO1)/eco.inputs
	$(call eco1_stage,flow/lpbk_top_eco1/eco.tcl,$@)

$(ECO1)/eco.inputs: $(TOP)/eco.odb
$(ECO1)/eco.inputs: INPUTS = $(TOP)/eco.odb $(ECO1_CHANGES) $(ECO_COMMON) $(TOP_STAGE_INPUTS) flow/lpbk_top_eco1/eco.tcl \
    $(PLATFORM_DIR)/rcx_patterns.rules
$(ECO1)/eco.inputs: SETTINGS = $(TOP_LAYOUT_SETTINGS) changes $(ECO1_CHANGES)

$(ECO1)/eco.timing.rpt: $(ECO1)/eco-timing.inputs
	rm -f $@
	for mode in $(ECO_MODES); do \
	  RESULTS_DIR=$(@D) DESIGN=lpbk_top MODE=$$mode PARTITION_SLOW_LIB=$(PARTITION_SLOW_LIB) PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) \
	    $(PNR) flow/eco_timing.tcl 2>&1 | tee $(@D)/eco.$$mode.timing.log || exit 1; \
	done
	grep -h '^eco ' $(foreach mode,$(ECO_MODES),$(@D)/eco.$(mode).timing.rpt) > $@.new
	test $$(wc -l < $@.new) -eq $(words $(ECO_MODES))
	mv $@.new $@

$(ECO1)/eco-timing.inputs: $(ECO1)/eco.odb
$(ECO1)/eco-timing.inputs: INPUTS = $(ECO1)/eco.odb flow/eco_timing.tcl $(wildcard constraints/lpbk_top_*.sdc) $(PARTITION_FAST_LIB)
$(ECO1)/eco-timing.inputs: SETTINGS = $(ECO_MODES)

# extraction and timing of the routed ECO top, with the top's own finishing script
$(ECO1)/final.spef: $(ECO1)/final.timing.rpt ;

$(ECO1)/final.timing.rpt: $(ECO1)/finish.inputs $(ECO1)/eco.timing.rpt
	$(call eco1_stage,flow/lpbk_top/finish.tcl,$@)

$(ECO1)/finish.inputs: $(ECO1)/eco.odb
$(ECO1)/finish.inputs: INPUTS = $(ECO1)/eco.odb $(TOP_STAGE_INPUTS) flow/lpbk_top/finish.tcl $(PLATFORM_DIR)/rcx_patterns.rules
$(ECO1)/finish.inputs: SETTINGS = $(TOP_LAYOUT_SETTINGS)

# stream, as for the top
$(ECO1)/final.gds: $(ECO1)/gds.inputs
	rm -f $@
	klayout -zz -r flow/lpbk_top/stream.py -rd platform_dir=$(PLATFORM_DIR) -rd design=lpbk_top \
	    -rd def_file=$(ECO1)/final.def -rd gds_file=$@ -rd block=lpbk_quad -rd block_gds=$(QUAD)/final.gds \
	    -rd block_lef=$(PARTITION_LEF) 2>&1 | tee $(@D)/gds.log
	test -s $@

$(ECO1)/gds.inputs: $(ECO1)/final.def $(QUAD)/final.gds
$(ECO1)/gds.inputs: INPUTS = $(ECO1)/final.def $(QUAD)/final.gds $(PARTITION_LEF) flow/lpbk_top/stream.py \
    $(PLATFORM_DIR)/KLayout/asap7.lyt $(CELL_GDS) $(CELL_LEFS)
$(ECO1)/gds.inputs: SETTINGS = $(shell klayout -v)

# The base stages' input files as last laid out, with the ring endpoint's core-ready wait: ECO 1
# changes none of them, so make rebuilds the base exactly. The bad case compares with release 1.1,
# before the ECO stage and the spares.
RELEASE_BASE = 0a87b66
BASE_STAMPS = $(wildcard $(BUILD)/lpbk_quad/*.inputs $(BUILD)/lpbk_top/*.inputs)

.PHONY: check-base-unchanged check-base-unchanged-bad

$(BUILD)/checks/base_sources.inputs: FORCE
	mkdir -p $(@D)
	sha256sum $(ECO1_BASE_SOURCES) > $@

check-base-unchanged: $(BUILD)/checks/base_sources.inputs
	test -n "$(BASE_STAMPS)"
	scripts/check_base_unchanged.sh $(RELEASE_BASE) $(BASE_STAMPS) $<

check-base-unchanged-bad: $(BUILD)/checks/base_sources.inputs
	! scripts/check_base_unchanged.sh e177c43 $(BASE_STAMPS) $< > $(BUILD)/checks/base_unchanged_bad.log 2>&1
	grep -q 'flow/spares.tcl' $(BUILD)/checks/base_unchanged_bad.log
	@echo "inputs changed since release 1.1 refused as expected"

# The released levels' and the 1.1 GHz grade's routed DEF and netlist as make rebuilds them, against
# checksums committed in tests/cases/released_layouts.sha256. The bad case changes one checksum, which
# must be refused.
RELEASED_LAYOUTS = tests/cases/released_layouts.sha256

.PHONY: check-released-layouts check-released-layouts-bad

check-released-layouts:
	sha256sum --check --strict $(RELEASED_LAYOUTS)

check-released-layouts-bad:
	mkdir -p $(BUILD)/checks
	awk 'NR == 2 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } 1' $(RELEASED_LAYOUTS) \
	    > $(BUILD)/checks/released_layouts_bad.sha256
	! sha256sum --check --strict $(BUILD)/checks/released_layouts_bad.sha256 > $(BUILD)/checks/released_layouts_bad.log 2>&1
	grep -q '^build/lpbk_quad/final.def: FAILED$$' $(BUILD)/checks/released_layouts_bad.log
	@echo "changed released layout refused as expected"

# the new paths into the flag and through its read, on the extracted ECO top
$(ECO1)/eco1.paths.rpt: $(ECO1)/final.timing.rpt flow/lpbk_top_eco1/paths.tcl
	$(call eco1_stage,flow/lpbk_top_eco1/paths.tcl,$@)
