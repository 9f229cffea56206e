# Speed grade at 1.1 GHz: lpbk_quad_g11 and lpbk_top_g11 (specification, section Speed grades)
# The released levels' scripts, settings and databases stay as they are. A grade stage runs the grade's
# own script where flow/LEVEL_g11/ has one, and the released level's script otherwise, always on the
# grade's netlist, constraints and build folder.
G11_QUAD = $(BUILD)/lpbk_quad_g11
G11_TOP = $(BUILD)/lpbk_top_g11
G11_QUAD_SDC = constraints/g11/lpbk_quad_func.sdc
G11_TOP_SDC = constraints/g11/lpbk_top_func.sdc
G11_QUAD_SDC_FILES = $(wildcard constraints/g11/lpbk_quad_*.sdc)
G11_TOP_SDC_FILES = $(wildcard constraints/g11/lpbk_top_*.sdc)
G11_TOP_TEST_SDC = constraints/g11/lpbk_top_shift.sdc constraints/g11/lpbk_top_capture.sdc
G11_QUAD_VIEWS = $(G11_QUAD)/views
G11_PARTITION_LEF = $(G11_QUAD_VIEWS)/lpbk_quad.lef
G11_PARTITION_SLOW_LIB = $(G11_QUAD_VIEWS)/lpbk_quad_slow.lib
G11_PARTITION_TYPICAL_LIB = $(G11_QUAD_VIEWS)/lpbk_quad_typical.lib
G11_PARTITION_FAST_LIB = $(G11_QUAD_VIEWS)/lpbk_quad_fast.lib
G11_SETTINGS = threads $(THREADS) $(shell $(PNR) --version) $(shell $(SYNTH) --version)

# the grade's script of a stage, or the released level's; a stage's stamp holds both, since a grade script
# may run the released one
g11_script = $(firstword $(wildcard flow/$1_g11/$2.tcl) flow/$1/$2.tcl)
g11_scripts = $(foreach stage,$2,$(wildcard flow/$1_g11/$(stage).tcl) flow/$1/$(stage).tcl)

.PHONY: g11-quad g11-quad-route g11-quad-views g11-top g11-top-route g11-synth

g11-synth: $(G11_QUAD)/synth/lpbk_quad.v $(G11_TOP)/synth/lpbk_top.v
g11-quad: $(G11_QUAD)/final.gds $(G11_QUAD)/final.timing.rpt $(G11_PARTITION_FAST_LIB)
g11-quad-route: $(G11_QUAD)/final.timing.rpt
g11-quad-views: $(G11_PARTITION_FAST_LIB)
g11-top: $(G11_TOP)/final.gds $(G11_TOP)/final.timing.rpt
g11-top-route: $(G11_TOP)/final.timing.rpt

# synthesis
# The partition is the released RTL. The top is the RTL with ECO 1's patch, as make builds it for
# lpbk_top_eco1, so the grade carries release 1.3's function.
$(G11_QUAD)/synth/lpbk_quad.v: SDC = $(G11_QUAD_SDC)
$(G11_QUAD)/synth/lpbk_quad.v: $(G11_QUAD)/synth.inputs
	$(synthesize_g11)

$(G11_QUAD)/synth.inputs: INPUTS = $(RTL) $(G11_SYNTH_INPUTS) $(G11_QUAD_SDC_FILES)
$(G11_QUAD)/synth.inputs: SETTINGS = $(G11_SETTINGS)

$(G11_TOP)/synth/lpbk_top.v: SDC = $(G11_TOP_SDC)
$(G11_TOP)/synth/lpbk_top.v: BOXES = lpbk_quad
$(G11_TOP)/synth/lpbk_top.v: RTL = $(ECO1_RTL)
$(G11_TOP)/synth/lpbk_top.v: $(G11_TOP)/synth.inputs
	$(synthesize_g11)

$(G11_TOP)/synth.inputs: $(ECO1_SRC)/patched
$(G11_TOP)/synth.inputs: INPUTS = $(ECO1_RTL) $(G11_SYNTH_INPUTS) $(G11_TOP_SDC_FILES)
$(G11_TOP)/synth.inputs: SETTINGS = $(G11_SETTINGS)

# One session a stage, as for the released levels. The database is removed first and must exist
# afterwards, because it is the last thing a stage script writes.
define g11_stage
rm -f $@
mkdir -p $(@D)
RESULTS_DIR=$(@D) NETLIST=$(@D)/synth/$1.v SDC_FILE=$2 TEST_SDC_FILES="$(G11_TOP_TEST_SDC)" ECO_CHANGES="$4" \
    PARTITION_LEF=$(G11_PARTITION_LEF) PARTITION_LIBS="$3" PARTITION_SLOW_LIB=$(G11_PARTITION_SLOW_LIB) \
    PARTITION_FAST_LIB=$(G11_PARTITION_FAST_LIB) $(PNR) $(call g11_script,$1,$(basename $(notdir $@))) 2>&1 \
    | tee $(@D)/$(basename $(notdir $@)).log
test -s $@
endef

G11_QUAD_COMMON = $(G11_QUAD_SDC_FILES) $(SDC_HELPER_DIR)/sdc.tcl $(LAYOUT_COMMON) flow/lpbk_quad/setup.tcl
G11_TOP_COMMON = $(G11_TOP_SDC_FILES) $(SDC_HELPER_DIR)/sdc.tcl $(LAYOUT_COMMON) flow/lpbk_top/setup.tcl \
    flow/lpbk_top/balance.tcl flow/lpbk_top/modes.tcl $(G11_PARTITION_SLOW_LIB) $(G11_PARTITION_FAST_LIB) $(G11_PARTITION_LEF)

# partition: floorplan, grid, placement, tree, routing, then the spare clusters of the released partition

$(G11_QUAD)/%.odb: $(G11_QUAD)/%.inputs
	$(call g11_stage,lpbk_quad,$(G11_QUAD_SDC),,$(if $(filter eco,$*),$(QUAD_ECO_CHANGES)))

$(G11_QUAD)/floorplan.inputs: $(G11_QUAD)/synth/lpbk_quad.v
$(G11_QUAD)/pdn.inputs: $(G11_QUAD)/floorplan.odb
$(G11_QUAD)/place.inputs: $(G11_QUAD)/pdn.odb
$(G11_QUAD)/clock.inputs: $(G11_QUAD)/place.odb
$(G11_QUAD)/route.inputs: $(G11_QUAD)/clock.odb
$(G11_QUAD)/eco.inputs: $(G11_QUAD)/route.odb
$(G11_QUAD)/%.inputs: INPUTS = $(filter-out FORCE,$^) $(G11_QUAD_COMMON) $(call g11_scripts,lpbk_quad,$(basename $(notdir $@))) \
    flow/lpbk_quad_g11/pins.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/scan_enable.tcl $(ECO_COMMON) $(QUAD_ECO_CHANGES) \
    $(PLATFORM_DIR)/rcx_patterns.rules
$(G11_QUAD)/%.inputs: SETTINGS = $(G11_SETTINGS)

$(G11_QUAD)/route.def: $(G11_QUAD)/route.odb ;
$(G11_QUAD)/final.def $(G11_QUAD)/final.v $(G11_QUAD)/eco.spef: $(G11_QUAD)/eco.odb ;
$(G11_QUAD)/final.spef: $(G11_QUAD)/final.timing.rpt ;

# extracted timing of the routed partition, whose extraction also gives its views
$(G11_QUAD)/final.timing.rpt: $(G11_QUAD)/finish.inputs
	rm -f $@
	RESULTS_DIR=$(@D) SDC_FILE=$(G11_QUAD_SDC) $(PNR) $(call g11_script,lpbk_quad,finish) 2>&1 | tee $(@D)/finish.log
	test -s $@

$(G11_QUAD)/finish.inputs: $(G11_QUAD)/eco.odb
$(G11_QUAD)/finish.inputs: INPUTS = $(G11_QUAD)/eco.odb $(G11_QUAD_COMMON) $(call g11_scripts,lpbk_quad,finish) \
    $(PLATFORM_DIR)/rcx_patterns.rules
$(G11_QUAD)/finish.inputs: SETTINGS = $(G11_SETTINGS)

# the partition's views, one session a corner, from the routed partition and its extraction
$(G11_PARTITION_LEF) $(G11_PARTITION_SLOW_LIB) $(G11_PARTITION_TYPICAL_LIB): $(G11_PARTITION_FAST_LIB) ;

$(G11_PARTITION_FAST_LIB): $(G11_QUAD)/views.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	for corner in slow typical fast; do \
	  RESULTS_DIR=$(@D) VIEW_CORNER=$$corner VIEW_DB=$(G11_QUAD)/eco.odb VIEW_SPEF=$(G11_QUAD)/final.spef SDC_FILE=$(G11_QUAD_SDC) \
	    $(PNR) $(call g11_script,lpbk_quad,views) 2>&1 | tee $(@D)/$$corner.log || exit 1; \
	done
	test -s $(G11_PARTITION_LEF) && test -s $(G11_PARTITION_SLOW_LIB) && test -s $(G11_PARTITION_TYPICAL_LIB) && test -s $@

$(G11_QUAD)/views.inputs: $(G11_QUAD)/final.timing.rpt
$(G11_QUAD)/views.inputs: INPUTS = $(G11_QUAD)/eco.odb $(G11_QUAD)/final.spef $(G11_QUAD_COMMON) $(call g11_scripts,lpbk_quad,views)
$(G11_QUAD)/views.inputs: SETTINGS = views from route

$(G11_QUAD)/final.gds: $(G11_QUAD)/gds.inputs
	rm -f $@
	klayout -zz -r flow/lpbk_quad/stream.py -rd platform_dir=$(PLATFORM_DIR) -rd design=lpbk_quad \
	    -rd def_file=$(G11_QUAD)/final.def -rd gds_file=$@ 2>&1 | tee $(@D)/gds.log
	test -s $@

$(G11_QUAD)/gds.inputs: $(G11_QUAD)/final.def
$(G11_QUAD)/gds.inputs: INPUTS = $(G11_QUAD)/final.def flow/lpbk_quad/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(CELL_GDS) $(CELL_LEFS)
$(G11_QUAD)/gds.inputs: SETTINGS = $(shell klayout -v)

# top, on the grade partition's views
$(G11_TOP)/%.odb: $(G11_TOP)/%.inputs
	$(call g11_stage,lpbk_top,$(G11_TOP_SDC),$(G11_PARTITION_SLOW_LIB),$(if $(filter eco,$*),$(TOP_ECO_CHANGES)))

$(G11_TOP)/floorplan.inputs: $(G11_TOP)/synth/lpbk_top.v $(G11_PARTITION_FAST_LIB) flow/lpbk_top_g11/ports.tcl
$(G11_TOP)/pdn.inputs: $(G11_TOP)/floorplan.odb
$(G11_TOP)/place.inputs: $(G11_TOP)/pdn.odb
$(G11_TOP)/clock.inputs: $(G11_TOP)/place.odb
$(G11_TOP)/route.inputs: $(G11_TOP)/clock.odb
$(G11_TOP)/eco.inputs: $(G11_TOP)/route.odb
$(G11_TOP)/%.inputs: INPUTS = $(filter-out FORCE,$^) $(G11_TOP_COMMON) $(call g11_scripts,lpbk_top,$(basename $(notdir $@))) \
    flow/scan_swap.tcl flow/scan_stitch.tcl flow/scan_enable.tcl $(ECO_COMMON) $(TOP_ECO_CHANGES) $(PLATFORM_DIR)/rcx_patterns.rules
$(G11_TOP)/%.inputs: SETTINGS = $(G11_SETTINGS)

$(G11_TOP)/route.def: $(G11_TOP)/route.odb ;
$(G11_TOP)/final.def $(G11_TOP)/final.v $(G11_TOP)/eco.spef: $(G11_TOP)/eco.odb ;
$(G11_TOP)/final.spef: $(G11_TOP)/final.timing.rpt ;

$(G11_TOP)/final.timing.rpt: $(G11_TOP)/finish.inputs
	rm -f $@
	RESULTS_DIR=$(@D) SDC_FILE=$(G11_TOP_SDC) TEST_SDC_FILES="$(G11_TOP_TEST_SDC)" PARTITION_SLOW_LIB=$(G11_PARTITION_SLOW_LIB) \
	    PARTITION_FAST_LIB=$(G11_PARTITION_FAST_LIB) $(PNR) $(call g11_script,lpbk_top,finish) 2>&1 | tee $(@D)/finish.log
	test -s $@

$(G11_TOP)/finish.inputs: $(G11_TOP)/eco.odb
$(G11_TOP)/finish.inputs: INPUTS = $(G11_TOP)/eco.odb $(G11_TOP_COMMON) $(call g11_scripts,lpbk_top,finish) \
    $(PLATFORM_DIR)/rcx_patterns.rules
$(G11_TOP)/finish.inputs: SETTINGS = $(G11_SETTINGS)

$(G11_TOP)/final.gds: $(G11_TOP)/gds.inputs
	rm -f $@
	klayout -zz -r flow/lpbk_top/stream.py -rd platform_dir=$(PLATFORM_DIR) -rd design=lpbk_top \
	    -rd def_file=$(G11_TOP)/final.def -rd gds_file=$@ -rd block=lpbk_quad -rd block_gds=$(G11_QUAD)/final.gds \
	    -rd block_lef=$(G11_PARTITION_LEF) 2>&1 | tee $(@D)/gds.log
	test -s $@

$(G11_TOP)/gds.inputs: $(G11_TOP)/final.def $(G11_QUAD)/final.gds
$(G11_TOP)/gds.inputs: INPUTS = $(G11_TOP)/final.def $(G11_QUAD)/final.gds $(G11_PARTITION_LEF) flow/lpbk_top/stream.py \
    $(PLATFORM_DIR)/KLayout/asap7.lyt $(CELL_GDS) $(CELL_LEFS)
$(G11_TOP)/gds.inputs: SETTINGS = $(shell klayout -v)

# hand-off views of the grade, in a folder of their own beside the released ones
G11_HANDOFF = $(BUILD)/handoff_g11
g11_handoff_make = $(MAKE) --no-print-directory HANDOFF=$(G11_HANDOFF) HANDOFF_GRADE=g11/ HANDOFF_GRADE_NAME='1.1 GHz' \
    HANDOFF_QUAD_BUILD=$(G11_QUAD) HANDOFF_QUAD_CONFIG=lpbk_quad_g11 HANDOFF_QUAD_RUN=$(BUILD)/signoff/lpbk_quad_g11 \
    HANDOFF_QUAD_VIEWS=$(G11_QUAD_VIEWS) HANDOFF_TOP_BUILD=$(G11_TOP) HANDOFF_TOP_CONFIG=lpbk_top_g11 \
    HANDOFF_TOP_SDC=$(G11_TOP_SDC) HANDOFF_NAME_lpbk_quad=lpbk_quad_g11 HANDOFF_NAME_lpbk_top=lpbk_top_g11

.PHONY: g11-handoff g11-check-handoff-sdc g11-check-handoff-names g11-check-handoff-names-bad

g11-handoff:
	$(g11_handoff_make) handoff

g11-check-handoff-sdc:
	$(g11_handoff_make) check-handoff-sdc

g11-check-handoff-names:
	$(g11_handoff_make) check-handoff-names

# The grade's views with one partition of the top's netlist instantiated by its released name must be
# refused. The other views are links to the grade's.
G11_NAMES_BAD = $(G11_HANDOFF)/check/names_bad

g11-check-handoff-names-bad: g11-check-handoff-names
	rm -rf $(G11_NAMES_BAD) $(G11_NAMES_BAD).log
	mkdir -p $(G11_NAMES_BAD)
	cp -rs $(abspath $(G11_HANDOFF)/lpbk_quad $(G11_HANDOFF)/lpbk_top) $(G11_NAMES_BAD)
	rm $(G11_NAMES_BAD)/lpbk_top/lpbk_top.v
	sed -f tests/cases/handoff_released_master.sed $(G11_HANDOFF)/lpbk_top/lpbk_top.v > $(G11_NAMES_BAD)/lpbk_top/lpbk_top.v
	! cmp -s $(G11_HANDOFF)/lpbk_top/lpbk_top.v $(G11_NAMES_BAD)/lpbk_top/lpbk_top.v
	! $(PYTHON) scripts/check_handoff_names.py $(G11_NAMES_BAD) --design lpbk_quad=lpbk_quad_g11 --design lpbk_top=lpbk_top_g11 \
	    > $(G11_NAMES_BAD).log 2>&1
	grep -q '^FAIL .*/lpbk_top.v:[0-9]* carries the name lpbk_quad: lpbk_quad u_quad2 (' $(G11_NAMES_BAD).log
	grep -q '^FAIL .*/lpbk_top.v has instances of the level masters lpbk_quad, lpbk_quad_g11, not lpbk_quad_g11$$' $(G11_NAMES_BAD).log
	@echo "grade's top netlist with a partition of the released name refused as expected"

# the grade's routed partition with its SLVT cells in yellow, grey cells darkened so that they show
doc/images/lpbk_quad_g11_slvt.png: $(G11_QUAD)/eco.odb flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(G11_QUAD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$$(( 3 * $(README_PICTURE_WIDTH) )) \
	    PICTURE_MASTERS='*_ASAP7_75t_SL' openroad -gui -no_settings -exit flow/picture.tcl > $(G11_QUAD)/picture_slvt.log 2>&1
	convert $@ -alpha off -resize $(README_PICTURE_WIDTH)x -fx '(max(r,max(g,b)) - min(r,min(g,b))) < 0.2 ? 0.4 * u : u' -colors 32 -strip $@

# The grade's constraints must be the released ones turned by tests/cases/g11_constraints.sed, which
# lists every change that the grade makes. The bad case moves one budget in a copy of the grade's
# partition constraints, and must be refused.
G11_CONSTRAINTS = $(foreach level,lpbk_quad lpbk_top,$(foreach part,common func mbist shift capture,$(level)_$(part).sdc))
g11_constraints_same = { diff <(sed -f tests/cases/g11_constraints.sed constraints/$1) $2 \
    || { echo "FAIL $2 differs from constraints/$1 beyond the grade's changes"; exit 1; }; }

.PHONY: g11-check-constraints g11-check-constraints-bad

g11-check-constraints:
	$(foreach file,$(G11_CONSTRAINTS),$(call g11_constraints_same,$(file),constraints/g11/$(file)) &&) true
	@echo "the grade's constraints differ from the released ones by the listed changes alone"

g11-check-constraints-bad:
	mkdir -p $(BUILD)/checks
	sed 's/set edge_budget 600$$/set edge_budget 540/' constraints/g11/lpbk_quad_common.sdc > $(BUILD)/checks/g11_budget_moved.sdc
	! ( $(call g11_constraints_same,lpbk_quad_common.sdc,$(BUILD)/checks/g11_budget_moved.sdc) ) \
	    > $(BUILD)/checks/g11_budget_moved.log 2>&1
	grep -q '^FAIL .*g11_budget_moved.sdc differs from constraints/lpbk_quad_common.sdc' $(BUILD)/checks/g11_budget_moved.log
	@echo "moved budget refused as expected"
