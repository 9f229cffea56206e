# hand-off views of both levels, gathered under build/handoff/LEVEL
HANDOFF = $(BUILD)/handoff
# The top is the level that instantiates the partition. A derivative hands off its own top under its
# own name, from its own layout scripts, and may be timed by another top's constraints.
HANDOFF_TOP ?= lpbk_top
HANDOFF_TOP_SCRIPTS ?= flow/lpbk_top
HANDOFF_TOP_CONSTRAINTS ?= $(HANDOFF_TOP)
HANDOFF_LEVELS = lpbk_quad $(HANDOFF_TOP)
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func mbist shift capture
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CHECK = $(HANDOFF)/check
TOP_VIEW_CORNERS = slow typical fast
OPENROAD_BATCH = openroad -no_splash -no_init -threads 1 -exit
STA_BATCH = sta -no_splash -no_init -threads 1 -exit

# From release 1.3 the top is handed off from ECO 1, still as lpbk_top: its layout from the ECO 1
# build and its extraction from the run of that build's sign-off configuration.
HANDOFF_TOP_BUILD ?= $(ECO1)
HANDOFF_TOP_CONFIG ?= lpbk_top_eco1
TOP_VIEWS = $(HANDOFF_TOP_BUILD)/views

# The extraction that sign-off timed, one file a corner, and its reports. The kit has one set of
# extraction rules, so the three files of a level are the same.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_QUAD_RUN ?= $(HANDOFF_SIGNOFF)/lpbk_quad
HANDOFF_QUAD_BUILD ?= $(BUILD)/lpbk_quad
HANDOFF_QUAD_CONFIG ?= lpbk_quad
HANDOFF_QUAD_VIEWS ?= $(QUAD_VIEWS)
HANDOFF_TOP_SDC ?= $(TOP_SDC)
handoff_partition_lib = $(HANDOFF_QUAD_VIEWS)/lpbk_quad_$1.lib
HANDOFF_TOP_RUN ?= $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_CONFIG)
HANDOFF_QUAD_REPORT ?= $(HANDOFF_QUAD_RUN)/report.json
HANDOFF_TOP_REPORT ?= $(HANDOFF_TOP_RUN)/report.json

view_corner = $(if $(filter SS,$1),slow,$(if $(filter TT,$1),typical,fast))
view_folder = $(if $(filter lpbk_quad,$1),$(HANDOFF_QUAD_VIEWS),$(TOP_VIEWS))
handoff_top = $(filter $(HANDOFF_TOP),$1)
handoff_build = $(if $(call handoff_top,$1),$(HANDOFF_TOP_BUILD),$(HANDOFF_QUAD_BUILD))
handoff_run = $(if $(call handoff_top,$1),$(HANDOFF_TOP_RUN),$(HANDOFF_QUAD_RUN))
handoff_config = $(if $(call handoff_top,$1),$(HANDOFF_TOP_CONFIG),$(HANDOFF_QUAD_CONFIG))

# A speed grade hands off the same levels from its own builds, runs and constraints (constraints/GRADE/LEVEL_MODE.sdc).
HANDOFF_GRADE ?=
HANDOFF_GRADE_NAME ?= 1.0 GHz
handoff_constraints = constraints/$(HANDOFF_GRADE)$(if $(call handoff_top,$1),$(HANDOFF_TOP_CONSTRAINTS),$1)_$2.sdc

# Design names in the views. A grade that gives its own has them written into its views as they are made,
# so its layouts, netlists and sign-off runs keep the released names.
HANDOFF_NAME_lpbk_quad ?= lpbk_quad
HANDOFF_NAME_lpbk_top ?= lpbk_top
HANDOFF_NAMES = $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_NAME_$(level)))
# design names of other products, which no view may carry
HANDOFF_FOREIGN_NAMES ?=
handoff_renamed = $(filter-out $(HANDOFF_LEVELS),$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_NAME_$(level))))
handoff_copy = $(if $(handoff_renamed),$(PYTHON) scripts/handoff_rename.py --kind $1 $(addprefix --name ,$(HANDOFF_NAMES)) $2 $3,cp $2 $3)
handoff_rename_script = $(if $(handoff_renamed),scripts/handoff_rename.py)

.PHONY: handoff top-views check-handoff-names check-handoff-sdc check-handoff-sdc-bad check-handoff-views-bad check-handoff-manifest-bad handoff-arcs

handoff: $(HANDOFF_LEVELS:%=$(HANDOFF)/%/manifest.csv)
top-views: $(TOP_VIEWS)/$(HANDOFF_TOP)_fast.lib

# top views, one session a corner, each with the partition's view of its corner
$(TOP_VIEWS)/$(HANDOFF_TOP)_fast.lib: $(TOP_VIEWS).inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	for corner in $(TOP_VIEW_CORNERS); do \
	  RESULTS_DIR=$(@D) VIEW_CORNER=$$corner VIEW_DB=$(HANDOFF_TOP_BUILD)/eco.odb VIEW_SPEF=$(HANDOFF_TOP_BUILD)/final.spef \
	    SDC_FILE=$(HANDOFF_TOP_SDC) VIEW_PARTITION_LIB=$(call handoff_partition_lib,$$corner) $(PNR) $(HANDOFF_TOP_SCRIPTS)/views.tcl 2>&1 \
	    | tee $(@D)/$$corner.log || exit 1; \
	done
	test -s $(@D)/$(HANDOFF_TOP).lef && test -s $(@D)/$(HANDOFF_TOP)_slow.lib && test -s $(@D)/$(HANDOFF_TOP)_typical.lib && test -s $@

$(TOP_VIEWS).inputs: $(HANDOFF_TOP_BUILD)/final.timing.rpt $(call handoff_partition_lib,fast)
$(TOP_VIEWS).inputs: INPUTS = $(HANDOFF_TOP_BUILD)/eco.odb $(HANDOFF_TOP_BUILD)/final.spef $(HANDOFF_TOP_SDC) \
    $(wildcard $(HANDOFF_TOP_SDC:%_func.sdc=%_common.sdc)) $(LAYOUT_COMMON) $(foreach corner,slow typical fast,$(call handoff_partition_lib,$(corner))) \
    $(HANDOFF_TOP_SCRIPTS)/setup.tcl $(HANDOFF_TOP_SCRIPTS)/views.tcl
$(TOP_VIEWS).inputs: SETTINGS = top views

# The views' constraints leave out the driving cells. The bad case adds one on the clock port, and the
# partition's view script must refuse it. The placed partition serves, so that the case runs before routing.
check-handoff-views-bad: $(BUILD)/lpbk_quad/place.odb
	rm -rf $(HANDOFF_CHECK)/views_driven $(HANDOFF_CHECK)/views_driven.log
	mkdir -p $(HANDOFF_CHECK)/views_driven
	! RESULTS_DIR=$(HANDOFF_CHECK)/views_driven VIEW_CORNER=fast VIEW_DB=$< VIEW_SPEF= \
	    SDC_FILE=tests/cases/lpbk_quad_func_driven.sdc $(PNR) flow/lpbk_quad/views.tcl > $(HANDOFF_CHECK)/views_driven.log 2>&1
	grep -q 'the constraints of the fast view set a driving cell' $(HANDOFF_CHECK)/views_driven.log
	test ! -e $(HANDOFF_CHECK)/views_driven/lpbk_quad_fast.lib
	@echo "view constraints with a driving cell refused as expected"

# Run-time copies of the kit's sequential cells for the constraint sessions. The clock gates lose the
# condition on their clock arc, as in sign-off, or the timer leaves their registers untimed in shift.
HANDOFF_LIBERTY = $(HANDOFF)/liberty
kit_lib = $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$1_$2_$3_nldm_*)))
gate_lib = $(HANDOFF_LIBERTY)/$2/$(patsubst %.gz,%,$(notdir $(call kit_lib,SEQ,$1,$2)))
handoff_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(call kit_lib,$(group),$(vt),$1)) \
    $(call gate_lib,$(vt),$1)) $(MACRO_LIBERTY)

$(HANDOFF_LIBERTY)/%.stamp: scripts/clock_gate_arcs.py
	rm -rf $@ $(HANDOFF_LIBERTY)/$*
	$(PYTHON) scripts/clock_gate_arcs.py $(foreach vt,RVT LVT SLVT,$(call kit_lib,SEQ,$(vt),$*)) -o $(HANDOFF_LIBERTY)/$*
	touch $@

# The views of a level, each with the file that it is copied or written from, and their manifest. The
# manifest names the sign-off run whose extraction is handed off, and is refused unless that run judged
# this layout.
handoff_files = $1.gds $1.lef $1.v $1_pins.csv $(foreach corner,$(HANDOFF_CORNERS),$1_$(corner).lib $1_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc/$1_$(mode)_$(corner).sdc))
handoff_sources = $1.gds=$(call handoff_build,$1)/final.gds $1.lef=$(call view_folder,$1)/$1.lef \
    $1.v=$(call handoff_build,$1)/final.v $1_pins.csv=$(call handoff_build,$1)/final.def \
    $(foreach corner,$(HANDOFF_CORNERS),$1_$(corner).lib=$(call view_folder,$1)/$1_$(call view_corner,$(corner)).lib \
      $1_$(corner).spef=$(call handoff_run,$1)/parasitics/$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc/$1_$(mode)_$(corner).sdc=$(call handoff_constraints,$1,$(mode))))

# A derivative's top manifest lists the partition's views too, as the partition's manifest has them.
HANDOFF_TOP_LISTS_PARTITION ?=
handoff_partition_rows = $(if $(HANDOFF_TOP_LISTS_PARTITION),$(if $(call handoff_top,$1),$2))

# Every output is removed before it is written, so that nothing is written through an earlier file.
define handoff_copies
$(HANDOFF)/$1/$1.gds: $(call handoff_build,$1)/final.gds $(handoff_rename_script)
	mkdir -p $$(@D)
	rm -f $$@
	$(call handoff_copy,gds,$$<,$$@)

$(HANDOFF)/$1/$1.v: $(call handoff_build,$1)/final.v $(handoff_rename_script)
	mkdir -p $$(@D)
	rm -f $$@
	$(call handoff_copy,v,$$<,$$@)

$(HANDOFF)/$1/$1.lef: $(call view_folder,$1)/$1.lef $(handoff_rename_script)
	mkdir -p $$(@D)
	rm -f $$@
	$(call handoff_copy,lef,$$<,$$@)

$(HANDOFF)/$1/$1_pins.csv: $(call handoff_build,$1)/final.def scripts/pin_order.py
	mkdir -p $$(@D)
	rm -f $$@
	$(PYTHON) scripts/pin_order.py --def $$< -o $$@

$(HANDOFF)/$1/manifest.csv: $(addprefix $(HANDOFF)/$1/,$(call handoff_files,$1)) $(call handoff_run,$1)/report.json \
    scripts/handoff_manifest.py $(call handoff_partition_rows,$1,$(HANDOFF)/lpbk_quad/manifest.csv)
	$(PYTHON) scripts/handoff_manifest.py $$(@D) $(call handoff_sources,$1) --report $(call handoff_run,$1)/report.json \
	    --config $(call handoff_config,$1) --judged $(call handoff_build,$1)/final.def --grade '$(HANDOFF_GRADE_NAME)' \
	    --commit $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD -- || echo -modified) \
	    $(call handoff_partition_rows,$1,--partition $(HANDOFF)/lpbk_quad)

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$1/$1_$(corner).lib: $(call view_folder,$1)/$1_$(call view_corner,$(corner)).lib $(handoff_rename_script)
	mkdir -p $$(@D)
	rm -f $$@
	$(call handoff_copy,lib,$$<,$$@)

$(HANDOFF)/$1/$1_$(corner).spef: $(call handoff_run,$1)/parasitics/$(corner).spef $(handoff_rename_script)
	mkdir -p $$(@D)
	rm -f $$@
	$(call handoff_copy,spef,$$<,$$@)
)
endef

$(TOP_VIEWS)/$(HANDOFF_TOP).lef $(TOP_VIEWS)/$(HANDOFF_TOP)_slow.lib $(TOP_VIEWS)/$(HANDOFF_TOP)_typical.lib: \
    $(TOP_VIEWS)/$(HANDOFF_TOP)_fast.lib ;

HANDOFF_RUN_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_run,$(level))/report.json \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$(level))/parasitics/$(corner).spef))

$(HANDOFF_RUN_FILES):
	@echo "FAIL $@ is missing: the hand-off takes the extraction that sign-off timed, so sign the level off first"
	@exit 1

# Constraints of each mode and corner with every value resolved, from a session set up as sign-off
# times the level. The slack at each port under the committed constraints is kept for the check.
define handoff_sdc
$(HANDOFF)/$1/sdc/$1_$2_$3.sdc: $(call handoff_build,$1)/final.def $(call handoff_run,$1)/parasitics/$3.spef \
    $(HANDOFF_LIBERTY)/$3.stamp $(call handoff_constraints,$1,$2) $(call handoff_constraints,$1,common) $(SDC_HELPER_DIR)/sdc.tcl \
    scripts/handoff_sdc.tcl \
    $(if $(call handoff_top,$1),$(HANDOFF_QUAD_VIEWS)/lpbk_quad.lef $(call handoff_partition_lib,$(call view_corner,$3)))
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	rm -f $$@ $$@.timer $(HANDOFF_LOGS)/$1_$2_$3.ports $(HANDOFF_LOGS)/$1_$2_$3.log
	DESIGN=$1 HANDOFF_NAME=$(HANDOFF_NAME_$1) MODE=$2 CORNER=$3 OUTPUT=$$@ SDC_FILE=$(call handoff_constraints,$1,$2) HANDOFF_DEF=$(call handoff_build,$1)/final.def \
	    HANDOFF_SPEF=$(call handoff_run,$1)/parasitics/$3.spef PORT_SLACKS=$(HANDOFF_LOGS)/$1_$2_$3.ports \
	    HANDOFF_LEFS="$(CELL_LEFS) $(if $(call handoff_top,$1),$(HANDOFF_QUAD_VIEWS)/lpbk_quad.lef)" \
	    HANDOFF_LIBS="$(call handoff_libs,$3) $(if $(call handoff_top,$1),$(call handoff_partition_lib,$(call view_corner,$3)))" \
	    $(OPENROAD_BATCH) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$1_$2_$3.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/$1_$2_$3.log; exit 1; }
	test -s $$@

$(HANDOFF_LOGS)/$1_$2_$3.ports: $(HANDOFF)/$1/sdc/$1_$2_$3.sdc ;

# read back alone: the hand-off netlist, extraction, constraints and, at the top, the partition's view
$(HANDOFF_CHECK)/$1_$2_$3.log: $(HANDOFF)/$1/sdc/$1_$2_$3.sdc $(HANDOFF)/$1/$1.v $(HANDOFF)/$1/$1_$3.spef \
    $(HANDOFF_LIBERTY)/$3.stamp scripts/handoff_readback.tcl $(if $(call handoff_top,$1),$(HANDOFF)/lpbk_quad/lpbk_quad_$3.lib)
	mkdir -p $$(@D)
	rm -f $$@.new $(HANDOFF_CHECK)/$1_$2_$3.ports
	DESIGN=$(HANDOFF_NAME_$1) MODE=$2 CORNER=$3 HANDOFF_NETLIST=$(HANDOFF)/$1/$1.v HANDOFF_SPEF=$(HANDOFF)/$1/$1_$3.spef \
	    HANDOFF_SDC=$(HANDOFF)/$1/sdc/$1_$2_$3.sdc PORT_SLACKS=$(HANDOFF_CHECK)/$1_$2_$3.ports \
	    HANDOFF_LIBS="$(call handoff_libs,$3) $(if $(call handoff_top,$1),$(HANDOFF)/lpbk_quad/lpbk_quad_$3.lib)" \
	    $(STA_BATCH) scripts/handoff_readback.tcl > $$@.new 2>&1 || { tail -5 $$@.new; exit 1; }
	mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Every mode and corner read back, against the sign-off figures of each level, within 1 ps.
HANDOFF_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(level)_$(mode)_$(corner))))
HANDOFF_SDC = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF)/$(level)/sdc/$(level)_$(mode)_$(corner).sdc)))

check-handoff-sdc: $(HANDOFF_RUNS:%=$(HANDOFF_CHECK)/%.log) $(HANDOFF_LEVELS:%=$(HANDOFF)/%/manifest.csv) check-handoff-names
	rm -f $(HANDOFF_CHECK)/sdc.rpt
	$(PYTHON) scripts/check_handoff_sdc.py --report $(HANDOFF_NAME_lpbk_quad)=$(HANDOFF_QUAD_REPORT) \
	    --report $(HANDOFF_NAME_$(HANDOFF_TOP))=$(HANDOFF_TOP_REPORT) \
	    --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --readback $(HANDOFF_RUNS:%=$(HANDOFF_CHECK)/%.log) \
	    --sdc $(HANDOFF_SDC) \
	    $(foreach run,$(HANDOFF_RUNS),--ports $(HANDOFF_LOGS)/$(run).ports $(HANDOFF_CHECK)/$(run).ports) \
	    | tee $(HANDOFF_CHECK)/sdc.rpt

# the design names of every view read back
check-handoff-names: $(HANDOFF_LEVELS:%=$(HANDOFF)/%/manifest.csv)
	mkdir -p $(HANDOFF_CHECK)
	rm -f $(HANDOFF_CHECK)/names.rpt
	$(PYTHON) scripts/check_handoff_names.py $(HANDOFF) $(addprefix --design ,$(HANDOFF_NAMES)) --corners $(HANDOFF_CORNERS) \
	    $(addprefix --foreign ,$(HANDOFF_FOREIGN_NAMES)) \
	    | tee $(HANDOFF_CHECK)/names.rpt

# The bad cases: a read-back 1.5 ps off sign-off, a read-back without its sign-off figure, and
# constraints that still source the sign-off helper.
check-handoff-sdc-bad:
	mkdir -p $(HANDOFF_CHECK)
	rm -f $(HANDOFF_CHECK)/sdc_bad_*.log
	! $(PYTHON) scripts/check_handoff_sdc.py --report lpbk_quad=tests/cases/handoff_signoff_report.json --modes func \
	    --corners SS --readback tests/cases/handoff_readback_off.log > $(HANDOFF_CHECK)/sdc_bad_off.log 2>&1
	grep -q '^FAIL lpbk_quad func SS setup slack differs from sign-off by +1.500 ps' $(HANDOFF_CHECK)/sdc_bad_off.log
	! $(PYTHON) scripts/check_handoff_sdc.py --report lpbk_quad=tests/cases/handoff_signoff_report.json --modes func \
	    --corners FF --readback tests/cases/handoff_readback_fast.log > $(HANDOFF_CHECK)/sdc_bad_missing.log 2>&1
	grep -q '^FAIL no figure setup_slack_func_FF_ns of lpbk_quad' $(HANDOFF_CHECK)/sdc_bad_missing.log
	! $(PYTHON) scripts/check_handoff_sdc.py --report lpbk_quad=tests/cases/handoff_signoff_report.json --modes func \
	    --corners SS --readback tests/cases/handoff_readback_on.log --sdc tests/cases/handoff_sourced.sdc \
	    > $(HANDOFF_CHECK)/sdc_bad_sourced.log 2>&1
	grep -q '^FAIL tests/cases/handoff_sourced.sdc:[0-9]* sources another file' $(HANDOFF_CHECK)/sdc_bad_sourced.log
	@echo "read-back off sign-off, missing figure and sourced helper refused as expected"

# The bad cases: a manifest against the run of another configuration, which never read the layout
# handed off, and against a run that read an earlier version of it. Neither may leave a manifest.
MANIFEST_BAD = $(HANDOFF_CHECK)/manifest_bad
MANIFEST_CASE = $(PYTHON) scripts/handoff_manifest.py $(MANIFEST_BAD) lpbk_top_pins.csv=tests/cases/scan_short_chain.def \
    --config lpbk_top_eco1 --judged tests/cases/scan_short_chain.def --grade "1.0 GHz" --commit 0000000

check-handoff-manifest-bad:
	rm -rf $(MANIFEST_BAD) $(MANIFEST_BAD)_*.log
	mkdir -p $(MANIFEST_BAD)
	cp tests/cases/scan_short_chain.def $(MANIFEST_BAD)/lpbk_top_pins.csv
	echo "file,bytes,sha256" > $(MANIFEST_BAD)/manifest.csv
	! $(MANIFEST_CASE) --report tests/cases/handoff_run_other.json > $(MANIFEST_BAD)_other.log 2>&1
	grep -q '^FAIL tests/cases/handoff_run_other.json is a run of lpbk_top, not of lpbk_top_eco1' $(MANIFEST_BAD)_other.log
	grep -q '^FAIL the sign-off run lpbk_top did not read tests/cases/scan_short_chain.def' $(MANIFEST_BAD)_other.log
	! $(MANIFEST_CASE) --report tests/cases/handoff_run_stale.json > $(MANIFEST_BAD)_stale.log 2>&1
	grep -q '^FAIL tests/cases/scan_short_chain.def has changed since the sign-off run lpbk_top_eco1 read it' \
	    $(MANIFEST_BAD)_stale.log
	test ! -e $(MANIFEST_BAD)/manifest.csv
	@echo "manifests against another configuration's run and against a stale run refused as expected"

# One clock-to-output arc of each level's view at each corner against the routed level, timed as the
# views are written, with the flow's extraction that the views come from and with sign-off's.
ARC_PORT_lpbk_quad = reg_rsp_data[30]
ARC_CLOCK_lpbk_quad = core_clk
ARC_PORT_lpbk_top = ring_out[5]
ARC_CLOCK_lpbk_top = ring_clk
ARC_LOAD = 4
ARC_DERATES = --early 0.95 --late 1.05

define handoff_arc
$(HANDOFF_CHECK)/arc_$1_$2_$3.log: $(call handoff_build,$1)/eco.odb $4 $(HANDOFF)/$1/manifest.csv scripts/view_arc.tcl \
    scripts/corner_libraries.tcl
	mkdir -p $$(@D)
	rm -f $$@.new
	DESIGN=$1 CORNER=$2 PORT='$(ARC_PORT_$1)' DATABASE=$(call handoff_build,$1)/eco.odb SPEF=$4 \
	    SDC_FILE=$(call handoff_constraints,$1,func) \
	    $(if $(call handoff_top,$1),PARTITION_LIB=$(HANDOFF)/lpbk_quad/lpbk_quad_$2.lib) \
	    $(PNR) scripts/view_arc.tcl > $$@.new 2>&1 || { tail -5 $$@.new; exit 1; }
	mv $$@.new $$@

handoff-arcs:: $(HANDOFF_CHECK)/arc_$1_$2_$3.log
	$(PYTHON) scripts/view_arc.py --lib $(HANDOFF)/$1/$1_$2.lib --timing $$< --port '$(ARC_PORT_$1)' --clock $(ARC_CLOCK_$1) \
	    --load $(ARC_LOAD) $(ARC_DERATES) --label "$1 $2 $3" | tee -a $(HANDOFF_CHECK)/arcs.rpt
endef

handoff-arcs::
	@rm -f $(HANDOFF_CHECK)/arcs.rpt

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_arc,$(level),$(corner),flow,$(call handoff_build,$(level))/final.spef)) \
    $(eval $(call handoff_arc,$(level),$(corner),signoff,$(HANDOFF)/$(level)/$(level)_$(corner).spef))))
