QUAD = $(BUILD)/lpbk_quad
QUAD_LAYOUT_SETTINGS = threads $(THREADS) $(shell $(PNR) --version)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
SIGNOFF_ARGS = -j $(THREADS)

.PHONY: quad-clock quad-eco quad-route quad-gds quad-signoff

quad-clock: $(QUAD)/clock.odb
quad-eco: $(QUAD)/eco.timing.rpt
quad-route: $(QUAD)/final.timing.rpt
quad-gds: $(QUAD)/final.gds
quad-signoff: $(QUAD)/final.gds $(QUAD)/final.timing.rpt
	signoff run signoff/lpbk_quad.toml $(SIGNOFF_ARGS)

# clock tree and routing, each a stage of the partition's layout rule
$(QUAD)/clock.inputs: $(QUAD)/place.odb
$(QUAD)/clock.inputs: INPUTS = $(QUAD)/place.odb $(QUAD_SDC_FILES) $(SDC_HELPER_DIR)/sdc.tcl $(LAYOUT_COMMON) \
    flow/lpbk_quad/setup.tcl flow/lpbk_quad/clock.tcl
$(QUAD)/clock.inputs: SETTINGS = $(QUAD_LAYOUT_SETTINGS)

# The route stage also writes route.def, the start that sign-off's frozen check compares with.
$(QUAD)/route.def: $(QUAD)/route.odb ;

$(QUAD)/route.inputs: $(QUAD)/clock.odb
$(QUAD)/route.inputs: INPUTS = $(QUAD)/clock.odb $(QUAD_SDC_FILES) $(SDC_HELPER_DIR)/sdc.tcl $(LAYOUT_COMMON) \
    flow/lpbk_quad/setup.tcl flow/lpbk_quad/route.tcl
$(QUAD)/route.inputs: SETTINGS = $(QUAD_LAYOUT_SETTINGS)

# ECO stage on the routed partition: the change lists in order, then incremental routing
# Its DEF and netlist are the ones that the later stages and sign-off read. A later change list is
# added at the end of QUAD_ECO_CHANGES.
QUAD_ECO_CHANGES = eco/lpbk_quad/spares.tcl
ECO_COMMON = flow/eco_stage.tcl flow/spares.tcl
ECO_MODES = func mbist shift capture

$(QUAD)/final.def $(QUAD)/final.v $(QUAD)/eco.spef: $(QUAD)/eco.odb ;

$(QUAD)/eco.odb: export ECO_CHANGES = $(QUAD_ECO_CHANGES)
$(QUAD)/eco.inputs: $(QUAD)/route.odb
$(QUAD)/eco.inputs: INPUTS = $(QUAD)/route.odb $(QUAD_ECO_CHANGES) $(ECO_COMMON) $(LAYOUT_COMMON) \
    flow/lpbk_quad/setup.tcl flow/lpbk_quad/eco.tcl $(PLATFORM_DIR)/rcx_patterns.rules
$(QUAD)/eco.inputs: SETTINGS = $(QUAD_LAYOUT_SETTINGS) changes $(QUAD_ECO_CHANGES)

# the ECO stage's own timing, every mode at both corners, one session a mode
$(QUAD)/eco.timing.rpt: $(QUAD)/eco-timing.inputs
	rm -f $@
	for mode in $(ECO_MODES); do \
	  RESULTS_DIR=$(@D) DESIGN=lpbk_quad MODE=$$mode $(PNR) flow/eco_timing.tcl 2>&1 | tee $(@D)/eco.$$mode.timing.log || exit 1; \
	done
	grep -h '^eco ' $(foreach mode,$(ECO_MODES),$(@D)/eco.$(mode).timing.rpt) > $@.new
	test $$(wc -l < $@.new) -eq $(words $(ECO_MODES))
	mv $@.new $@

$(QUAD)/eco-timing.inputs: $(QUAD)/eco.odb
$(QUAD)/eco-timing.inputs: INPUTS = $(QUAD)/eco.odb flow/eco_timing.tcl $(wildcard constraints/lpbk_quad_*.sdc)
$(QUAD)/eco-timing.inputs: SETTINGS = $(ECO_MODES)

# extracted timing of the routed partition at both corners
# The extraction that it writes also gives the partition's views.
$(QUAD)/final.spef: $(QUAD)/final.timing.rpt ;

$(QUAD)/final.timing.rpt: $(QUAD)/finish.inputs $(QUAD)/eco.timing.rpt
	rm -f $@
	RESULTS_DIR=$(@D) SDC_FILE=$(QUAD_SDC) $(PNR) flow/lpbk_quad/finish.tcl 2>&1 | tee $(@D)/finish.log
	test -s $@

$(QUAD)/finish.inputs: $(QUAD)/eco.odb
$(QUAD)/finish.inputs: INPUTS = $(QUAD)/eco.odb $(QUAD_SDC_FILES) $(SDC_HELPER_DIR)/sdc.tcl $(LAYOUT_COMMON) \
    flow/lpbk_quad/setup.tcl flow/lpbk_quad/finish.tcl $(PLATFORM_DIR)/rcx_patterns.rules
$(QUAD)/finish.inputs: SETTINGS = $(QUAD_LAYOUT_SETTINGS)

# stream, the routed DEF merged with the cells' layouts
$(QUAD)/final.gds: $(QUAD)/gds.inputs
	rm -f $@
	klayout -zz -r flow/lpbk_quad/stream.py -rd platform_dir=$(PLATFORM_DIR) -rd design=lpbk_quad \
	    -rd def_file=$(QUAD)/final.def -rd gds_file=$@ 2>&1 | tee $(@D)/gds.log
	test -s $@

$(QUAD)/gds.inputs: $(QUAD)/final.def
$(QUAD)/gds.inputs: INPUTS = $(QUAD)/final.def flow/lpbk_quad/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(CELL_GDS) $(CELL_LEFS)
$(QUAD)/gds.inputs: SETTINGS = $(shell klayout -v)
