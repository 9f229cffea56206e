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

# Layout of the derivative's top on the released partition
# The partition is read from its own build and never rebuilt here: its views and layout are hashed into
# the stamps, and each stage first checks them against the released checksums. The stage scripts are the
# x16 top's, through links in flow/lpbk_top_x8/, except where the derivative has its own.
X8_SCRIPTS = flow/lpbk_top_x8
X8_NETLIST = $(X8)/synth/lpbk_top_x8.v
X8_CHANGES = eco/lpbk_top_x8/spares.tcl
X8_PARTITION = $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)
X8_RELEASED_SUMS = $(RELEASED_LAYOUTS)
X8_SETTINGS = threads $(THREADS) $(shell $(PNR) --version)
X8_STAGE_INPUTS = $(TOP_SDC_FILES) $(TOP_TEST_SDC) $(SDC_HELPER_DIR)/sdc.tcl $(LAYOUT_COMMON) $(X8_SCRIPTS)/setup.tcl \
    $(X8_PARTITION) $(QUAD)/final.def $(QUAD)/final.v

# the released partition's routed DEF and netlist by their checksums, and its views
x8_partition_guard = grep ' $(QUAD)/final\.[a-z]*$$' $1 | sha256sum --check --strict - && \
    test "$$(grep -c ' $(QUAD)/final\.[a-z]*$$' $1)" -eq 2 && \
    for view in $2; do test -s $$view || { echo "FAIL no partition view $$view"; exit 1; }; done

.PHONY: x8-check-partition x8-check-partition-bad x8-floorplan x8-pdn x8-place x8-place-timing x8-clock x8-eco x8-route \
    x8-gds x8-top x8-signoff

x8-check-partition:
	$(call x8_partition_guard,$(X8_RELEASED_SUMS),$(X8_PARTITION))

# The bad case changes the partition netlist's checksum, and must be refused.
x8-check-partition-bad:
	mkdir -p $(BUILD)/checks
	sed '/lpbk_quad\/final\.v$$/s/^./0/;/lpbk_quad\/final\.v$$/s/^00/11/' $(X8_RELEASED_SUMS) > $(BUILD)/checks/x8_partition_bad.sha256
	! ( $(call x8_partition_guard,$(BUILD)/checks/x8_partition_bad.sha256,$(X8_PARTITION)) ) \
	    > $(BUILD)/checks/x8_partition_bad.log 2>&1
	grep -q '^$(QUAD)/final.v: FAILED$$' $(BUILD)/checks/x8_partition_bad.log
	@echo "changed partition netlist refused as expected"

x8-floorplan: $(X8)/floorplan.odb
x8-pdn: $(X8)/pdn.odb
x8-place: $(X8)/place.odb
x8-place-timing: $(TIMING_MODES:%=$(X8)/place.%.timing.rpt)
x8-clock: $(X8)/clock.odb
x8-eco: $(X8)/eco.timing.rpt
x8-route: $(X8)/final.timing.rpt
x8-gds: $(X8)/final.gds
x8-top: $(X8)/final.gds $(X8)/final.timing.rpt

# one session a stage, on both corners' partition views from the clock stage on
define x8_stage
$(call x8_partition_guard,$(X8_RELEASED_SUMS),$(X8_PARTITION))
rm -f $2
mkdir -p $(X8)
RESULTS_DIR=$(X8) NETLIST=$(X8_NETLIST) SDC_FILE=$(TOP_SDC) TEST_SDC_FILES="$(TOP_TEST_SDC)" PARTITION_LEF=$(PARTITION_LEF) \
    PARTITION_LIBS=$(PARTITION_SLOW_LIB) PARTITION_SLOW_LIB=$(PARTITION_SLOW_LIB) PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) \
    $(PNR) $(X8_SCRIPTS)/$1.tcl 2>&1 | tee $(X8)/$1.log
test -s $2
endef

$(X8)/%.odb: $(X8)/%.inputs
	$(call x8_stage,$*,$@)

$(X8)/eco.odb: export ECO_CHANGES = $(X8_CHANGES)

$(X8)/floorplan.inputs: $(X8_NETLIST)
$(X8)/floorplan.inputs: INPUTS = $(X8_NETLIST) $(X8_STAGE_INPUTS) $(X8_SCRIPTS)/floorplan.tcl $(X8_SCRIPTS)/ports.tcl \
    flow/scan_swap.tcl
$(X8)/pdn.inputs: $(X8)/floorplan.odb
$(X8)/pdn.inputs: INPUTS = $(X8)/floorplan.odb $(X8_STAGE_INPUTS) $(X8_SCRIPTS)/pdn.tcl
$(X8)/place.inputs: $(X8)/pdn.odb
$(X8)/place.inputs: INPUTS = $(X8)/pdn.odb $(X8_STAGE_INPUTS) $(X8_SCRIPTS)/place.tcl flow/scan_stitch.tcl flow/scan_enable.tcl
$(X8)/clock.inputs: $(X8)/place.odb
$(X8)/clock.inputs: INPUTS = $(X8)/place.odb $(X8_STAGE_INPUTS) $(X8_SCRIPTS)/clock.tcl $(X8_SCRIPTS)/balance.tcl \
    $(X8_SCRIPTS)/modes.tcl
$(X8)/route.inputs: $(X8)/clock.odb
$(X8)/route.inputs: INPUTS = $(X8)/clock.odb $(X8_STAGE_INPUTS) $(X8_SCRIPTS)/route.tcl $(X8_SCRIPTS)/balance.tcl \
    $(X8_SCRIPTS)/modes.tcl
$(X8)/eco.inputs: $(X8)/route.odb
$(X8)/eco.inputs: INPUTS = $(X8)/route.odb $(X8_STAGE_INPUTS) $(X8_SCRIPTS)/eco.tcl $(X8_CHANGES) $(ECO_COMMON) \
    $(PLATFORM_DIR)/rcx_patterns.rules
$(X8)/%.inputs: SETTINGS = $(X8_SETTINGS)
$(X8)/eco.inputs: SETTINGS = $(X8_SETTINGS) changes $(X8_CHANGES)

$(X8)/placed.def: $(X8)/place.odb ;
$(X8)/route.def: $(X8)/route.odb ;
$(X8)/final.def $(X8)/final.v $(X8)/eco.spef: $(X8)/eco.odb ;
$(X8)/final.spef: $(X8)/final.timing.rpt ;

# placed timing at the slow corner, one session a mode
$(X8)/place.%.timing.rpt: $(X8)/place.odb flow/place_timing.tcl constraints/lpbk_top_%.sdc
	RESULTS_DIR=$(@D) DESIGN=lpbk_top_x8 MODE=$* SDC_FILE=constraints/lpbk_top_$*.sdc PARTITION_LIBS="$(PARTITION_SLOW_LIB)" \
	    $(PNR) flow/place_timing.tcl 2>&1 | tee $(@D)/place.$*.timing.log
	test -s $@

# The ECO stage's timing, every mode at both corners. The timing script reads constraints/DESIGN_MODE.sdc
# from the folder that it runs in, so it runs in a folder of its own whose constraints are links to the
# x16 top's, which the derivative uses unchanged.
X8_TIMING_RUN = $(X8)/timing_run

$(X8)/eco.timing.rpt: $(X8)/eco-timing.inputs
	rm -rf $@ $(X8_TIMING_RUN)
	mkdir -p $(X8_TIMING_RUN)/constraints
	for file in $(TOP_SDC_FILES) $(TOP_TEST_SDC) constraints/lpbk_top_mbist.sdc; do \
	  ln -s $(CURDIR)/$$file $(X8_TIMING_RUN)/constraints/$$(basename $$file | sed 's/^lpbk_top_/lpbk_top_x8_/') || exit 1; \
	done
	ln -s $(CURDIR)/constraints/lpbk_top_common.sdc $(X8_TIMING_RUN)/constraints/lpbk_top_common.sdc
	for mode in $(ECO_MODES); do \
	  cd $(X8_TIMING_RUN) && RESULTS_DIR=$(CURDIR)/$(X8) DESIGN=lpbk_top_x8 MODE=$$mode \
	    PARTITION_SLOW_LIB=$(CURDIR)/$(PARTITION_SLOW_LIB) PARTITION_FAST_LIB=$(CURDIR)/$(PARTITION_FAST_LIB) \
	    $(PNR) $(CURDIR)/flow/eco_timing.tcl 2>&1 | tee $(CURDIR)/$(X8)/eco.$$mode.timing.log || exit 1; cd $(CURDIR); \
	done
	grep -h '^eco ' $(foreach mode,$(ECO_MODES),$(X8)/eco.$(mode).timing.rpt) > $@.new
	test $$(wc -l < $@.new) -eq $(words $(ECO_MODES))
	mv $@.new $@

$(X8)/eco-timing.inputs: $(X8)/eco.odb
$(X8)/eco-timing.inputs: INPUTS = $(X8)/eco.odb flow/eco_timing.tcl $(wildcard constraints/lpbk_top_*.sdc) $(X8_PARTITION)
$(X8)/eco-timing.inputs: SETTINGS = $(ECO_MODES)

# extracted timing of the routed top at both corners
$(X8)/final.timing.rpt: $(X8)/finish.inputs $(X8)/eco.timing.rpt
	$(call x8_stage,finish,$@)

$(X8)/finish.inputs: $(X8)/eco.odb
$(X8)/finish.inputs: INPUTS = $(X8)/eco.odb $(X8_STAGE_INPUTS) $(X8_SCRIPTS)/finish.tcl $(X8_SCRIPTS)/balance.tcl \
    $(PLATFORM_DIR)/rcx_patterns.rules
$(X8)/finish.inputs: SETTINGS = $(X8_SETTINGS)

# stream, the routed DEF merged with the cells' layouts and both copies of the partition's, by the x16
# top's stream script
$(X8)/final.gds: $(X8)/gds.inputs
	$(call x8_partition_guard,$(X8_RELEASED_SUMS),$(X8_PARTITION) $(QUAD)/final.gds)
	rm -f $@
	klayout -zz -r $(X8_SCRIPTS)/stream.py -rd released=flow/lpbk_top/stream.py -rd copies=2 -rd platform_dir=$(PLATFORM_DIR) \
	    -rd design=lpbk_top_x8 -rd def_file=$(X8)/final.def -rd gds_file=$@ -rd block=lpbk_quad -rd block_gds=$(QUAD)/final.gds \
	    -rd block_lef=$(PARTITION_LEF) 2>&1 | tee $(@D)/gds.log
	test -s $@

$(X8)/gds.inputs: $(X8)/final.def
$(X8)/gds.inputs: INPUTS = $(X8)/final.def $(QUAD)/final.gds $(PARTITION_LEF) $(X8_SCRIPTS)/stream.py flow/lpbk_top/stream.py \
    $(PLATFORM_DIR)/KLayout/asap7.lyt $(CELL_GDS) $(CELL_LEFS)
$(X8)/gds.inputs: SETTINGS = $(shell klayout -v)

# the bump feed points for sign-off's [power] table, from the routed grid
$(X8)/power_sources.toml: $(X8)/route.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< --centred > $@.new
	mv $@.new $@

x8-signoff: $(X8)/final.gds $(X8)/final.timing.rpt
	signoff run signoff/lpbk_top_x8.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/lpbk_top_x8

# the routed derivative for the README, drawn as the x16 top's picture at the same scale
X8_PICTURE_WIDTH = 490

.PHONY: x8-pictures

x8-pictures: doc/images/lpbk_top_x8_routed.png

doc/images/lpbk_top_x8_routed.png: $(X8)/eco.odb flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(X8)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$$(( 3 * $(X8_PICTURE_WIDTH) )) \
	    BLOCK_LEFS=$(PARTITION_LEF) PICTURE_ROUTES=M7 openroad -gui -no_settings -exit flow/picture.tcl > $(X8)/picture_routed.log 2>&1
	convert $@ -resize $(X8_PICTURE_WIDTH)x $@
