TOP = $(BUILD)/lpbk_top
TOP_LAYOUT_SETTINGS = threads $(THREADS) $(shell $(PNR) --version)

# Repairs also hold the test modes, whose tester pins func leaves without a hold check.
TOP_TEST_SDC = constraints/lpbk_top_shift.sdc constraints/lpbk_top_capture.sdc
TOP_STAGE_INPUTS = $(TOP_SDC_FILES) $(TOP_TEST_SDC) $(SDC_HELPER_DIR)/sdc.tcl $(LAYOUT_COMMON) flow/lpbk_top/setup.tcl \
    flow/lpbk_top/balance.tcl flow/lpbk_top/modes.tcl $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)

.PHONY: top-clock top-eco top-route top-gds

top-clock: $(TOP)/clock.odb
top-eco: $(TOP)/eco.timing.rpt
top-route: $(TOP)/final.timing.rpt
top-gds: $(TOP)/final.gds

# clock tree, routing and extracted timing, one session each, with both corners' partition views
# The top's tree leads each partition pin by the insertion delay that these views carry, which is why
# they come from the routed partition.
define top_stage
rm -f $2
RESULTS_DIR=$(TOP) SDC_FILE=$(TOP_SDC) TEST_SDC_FILES="$(TOP_TEST_SDC)" PARTITION_SLOW_LIB=$(PARTITION_SLOW_LIB) \
    PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) $(PNR) flow/lpbk_top/$1.tcl 2>&1 | tee $(TOP)/$1.log
test -s $2
endef

$(TOP)/clock.odb: $(TOP)/clock.inputs
	$(call top_stage,clock,$@)

$(TOP)/clock.inputs: $(TOP)/place.odb
$(TOP)/clock.inputs: INPUTS = $(TOP)/place.odb $(TOP_STAGE_INPUTS) flow/lpbk_top/clock.tcl
$(TOP)/clock.inputs: SETTINGS = $(TOP_LAYOUT_SETTINGS)

# The route stage also writes route.def, the start that sign-off's frozen check compares with.
$(TOP)/route.def: $(TOP)/route.odb ;

$(TOP)/route.odb: $(TOP)/route.inputs
	$(call top_stage,route,$@)

$(TOP)/route.inputs: $(TOP)/clock.odb
$(TOP)/route.inputs: INPUTS = $(TOP)/clock.odb $(TOP_STAGE_INPUTS) flow/lpbk_top/route.tcl
$(TOP)/route.inputs: SETTINGS = $(TOP_LAYOUT_SETTINGS)

# ECO stage on the routed top, as in the partition
TOP_ECO_CHANGES = eco/lpbk_top/spares.tcl

$(TOP)/final.def $(TOP)/final.v $(TOP)/eco.spef: $(TOP)/eco.odb ;

$(TOP)/eco.odb: export ECO_CHANGES = $(TOP_ECO_CHANGES)
$(TOP)/eco.odb: $(TOP)/eco.inputs
	$(call top_stage,eco,$@)

$(TOP)/eco.inputs: $(TOP)/route.odb
$(TOP)/eco.inputs: INPUTS = $(TOP)/route.odb $(TOP_ECO_CHANGES) $(ECO_COMMON) $(TOP_STAGE_INPUTS) flow/lpbk_top/eco.tcl \
    $(PLATFORM_DIR)/rcx_patterns.rules
$(TOP)/eco.inputs: SETTINGS = $(TOP_LAYOUT_SETTINGS) changes $(TOP_ECO_CHANGES)

$(TOP)/eco.timing.rpt: $(TOP)/eco-timing.inputs
	rm -f $@
	for mode in $(ECO_MODES); do \
	  RESULTS_DIR=$(@D) DESIGN=lpbk_top MODE=$$mode PARTITION_SLOW_LIB=$(PARTITION_SLOW_LIB) PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) \
	    $(PNR) flow/eco_timing.tcl 2>&1 | tee $(@D)/eco.$$mode.timing.log || exit 1; \
	done
	grep -h '^eco ' $(foreach mode,$(ECO_MODES),$(@D)/eco.$(mode).timing.rpt) > $@.new
	test $$(wc -l < $@.new) -eq $(words $(ECO_MODES))
	mv $@.new $@

$(TOP)/eco-timing.inputs: $(TOP)/eco.odb
$(TOP)/eco-timing.inputs: INPUTS = $(TOP)/eco.odb flow/eco_timing.tcl $(wildcard constraints/lpbk_top_*.sdc) $(PARTITION_FAST_LIB)
$(TOP)/eco-timing.inputs: SETTINGS = $(ECO_MODES)

$(TOP)/final.timing.rpt: $(TOP)/finish.inputs $(TOP)/eco.timing.rpt
	$(call top_stage,finish,$@)

$(TOP)/finish.inputs: $(TOP)/eco.odb
$(TOP)/finish.inputs: INPUTS = $(TOP)/eco.odb $(TOP_STAGE_INPUTS) flow/lpbk_top/finish.tcl \
    $(PLATFORM_DIR)/rcx_patterns.rules
$(TOP)/finish.inputs: SETTINGS = $(TOP_LAYOUT_SETTINGS)

# stream, the routed DEF merged with the cells' layouts and four copies of the partition's
$(TOP)/final.gds: $(TOP)/gds.inputs
	rm -f $@
	klayout -zz -r flow/lpbk_top/stream.py -rd platform_dir=$(PLATFORM_DIR) -rd design=lpbk_top \
	    -rd def_file=$(TOP)/final.def -rd gds_file=$@ -rd block=lpbk_quad -rd block_gds=$(QUAD)/final.gds \
	    -rd block_lef=$(PARTITION_LEF) 2>&1 | tee $(@D)/gds.log
	test -s $@

$(TOP)/gds.inputs: $(TOP)/final.def $(QUAD)/final.gds
$(TOP)/gds.inputs: INPUTS = $(TOP)/final.def $(QUAD)/final.gds $(PARTITION_LEF) flow/lpbk_top/stream.py \
    $(PLATFORM_DIR)/KLayout/asap7.lyt $(CELL_GDS) $(CELL_LEFS)
$(TOP)/gds.inputs: SETTINGS = $(shell klayout -v)
