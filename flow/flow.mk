PNR ?= $(error PNR is not set)

QUAD_NETLIST ?= $(BUILD)/lpbk_quad/synth/lpbk_quad.v
TOP_NETLIST ?= $(BUILD)/lpbk_top/synth/lpbk_top.v
QUAD_SDC ?= constraints/lpbk_quad_func.sdc
TOP_SDC ?= constraints/lpbk_top_func.sdc
QUAD_SDC_FILES = $(QUAD_SDC) $(filter-out $(QUAD_SDC),$(wildcard constraints/lpbk_quad_common.sdc))
TOP_SDC_FILES = $(TOP_SDC) $(filter-out $(TOP_SDC),$(wildcard constraints/lpbk_top_common.sdc))
QUAD_VIEWS = $(BUILD)/lpbk_quad/views
PARTITION_LEF = $(QUAD_VIEWS)/lpbk_quad.lef
PARTITION_SLOW_LIB = $(QUAD_VIEWS)/lpbk_quad_slow.lib
PARTITION_TYPICAL_LIB = $(QUAD_VIEWS)/lpbk_quad_typical.lib
PARTITION_FAST_LIB = $(QUAD_VIEWS)/lpbk_quad_fast.lib
TIMING_MODES = func mbist
QUAD_PICTURE_WIDTH = 600
TOP_PICTURE_WIDTH = 1400
README_PICTURE_WIDTH = 900

.PHONY: quad-floorplan quad-pdn quad-place quad-early-def quad-views quad-views-placed quad-place-timing top-floorplan top-pdn \
    top-place top-place-timing pictures check-spare-clusters-bad check-floorplan check-floorplan-quad check-floorplan-top \
    check-floorplan-bad check-floorplan-bad-channel

quad-floorplan: $(BUILD)/lpbk_quad/floorplan.odb
quad-pdn: $(BUILD)/lpbk_quad/pdn.odb
quad-place: $(BUILD)/lpbk_quad/place.odb
quad-early-def: $(BUILD)/lpbk_quad/place.odb
quad-views: $(PARTITION_FAST_LIB)
quad-place-timing: $(TIMING_MODES:%=$(BUILD)/lpbk_quad/place.%.timing.rpt)
top-floorplan: $(BUILD)/lpbk_top/floorplan.odb
top-pdn: $(BUILD)/lpbk_top/pdn.odb
top-place: $(BUILD)/lpbk_top/place.odb
top-place-timing: $(TIMING_MODES:%=$(BUILD)/lpbk_top/place.%.timing.rpt)
pictures: doc/images/lpbk_quad_placed.png doc/images/lpbk_top_placed.png doc/images/lpbk_top_routed.png \
    doc/images/lpbk_quad_spares.png doc/images/lpbk_top_eco1_registers.png doc/spare_clusters.rst doc/spare_clusters_eco1.rst

# One session a stage. The database is removed first and must exist afterwards, because it is the
# last thing a stage script writes.
define layout_stage
rm -f $@
mkdir -p $(@D)
RESULTS_DIR=$(@D) NETLIST=$(NETLIST) SDC_FILE=$(SDC) PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIBS="$(PARTITION_LIBS)" \
    $(PNR) flow/$(DESIGN)/$(basename $(notdir $@)).tcl 2>&1 | tee $(@D)/$(basename $(notdir $@)).log
test -s $@
endef

LAYOUT_COMMON = flow/common.tcl tools/tools.mk

# partition
$(BUILD)/lpbk_quad/%.odb: DESIGN = lpbk_quad
$(BUILD)/lpbk_quad/%.odb: NETLIST = $(QUAD_NETLIST)
$(BUILD)/lpbk_quad/%.odb: SDC = $(QUAD_SDC)
$(BUILD)/lpbk_quad/%.odb: $(BUILD)/lpbk_quad/%.inputs
	$(layout_stage)

$(BUILD)/lpbk_quad/floorplan.inputs: $(QUAD_NETLIST)
$(BUILD)/lpbk_quad/floorplan.inputs: INPUTS = $(QUAD_NETLIST) $(QUAD_SDC_FILES) $(LAYOUT_COMMON) \
    flow/lpbk_quad/setup.tcl flow/lpbk_quad/floorplan.tcl flow/lpbk_quad/pins.tcl flow/scan_swap.tcl
$(BUILD)/lpbk_quad/pdn.inputs: $(BUILD)/lpbk_quad/floorplan.odb
$(BUILD)/lpbk_quad/pdn.inputs: INPUTS = $(BUILD)/lpbk_quad/floorplan.odb $(LAYOUT_COMMON) \
    flow/lpbk_quad/setup.tcl flow/lpbk_quad/pdn.tcl
$(BUILD)/lpbk_quad/place.inputs: $(BUILD)/lpbk_quad/pdn.odb
$(BUILD)/lpbk_quad/place.inputs: INPUTS = $(BUILD)/lpbk_quad/pdn.odb $(QUAD_SDC_FILES) $(LAYOUT_COMMON) \
    flow/lpbk_quad/setup.tcl flow/lpbk_quad/place.tcl flow/scan_stitch.tcl flow/scan_enable.tcl
$(BUILD)/lpbk_quad/%.inputs: SETTINGS = threads $(THREADS)

# Partition views, one session a corner. The fast view is written last and stands for the whole set.
# The mirrored copies take the same views. They come from the routed partition and its extraction, so
# that they carry the partition's clock insertion delay. Continuous integration routes nothing and asks
# for quad-views-placed, whose views have no clock latency and serve only the top's early checks. The
# top's clock stage refuses them.
QUAD_VIEWS_FROM ?= route
ifeq ($(QUAD_VIEWS_FROM),route)
QUAD_VIEWS_DB = $(BUILD)/lpbk_quad/eco.odb
QUAD_VIEWS_SPEF = $(BUILD)/lpbk_quad/final.spef
else ifeq ($(QUAD_VIEWS_FROM),place)
QUAD_VIEWS_DB = $(BUILD)/lpbk_quad/place.odb
QUAD_VIEWS_SPEF =
else
$(error QUAD_VIEWS_FROM must be route or place)
endif

$(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_TYPICAL_LIB): $(PARTITION_FAST_LIB) ;

$(PARTITION_FAST_LIB): $(BUILD)/lpbk_quad/views.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	for corner in slow typical fast; do \
	  RESULTS_DIR=$(@D) VIEW_CORNER=$$corner VIEW_DB=$(QUAD_VIEWS_DB) VIEW_SPEF=$(QUAD_VIEWS_SPEF) SDC_FILE=$(QUAD_SDC) \
	    $(PNR) flow/lpbk_quad/views.tcl 2>&1 | tee $(@D)/$$corner.log || exit 1; \
	done
	test -s $(PARTITION_LEF) && test -s $(PARTITION_SLOW_LIB) && test -s $(PARTITION_TYPICAL_LIB) && test -s $@

$(BUILD)/lpbk_quad/views.inputs: $(QUAD_VIEWS_DB) $(QUAD_VIEWS_SPEF)
$(BUILD)/lpbk_quad/views.inputs: INPUTS = $(QUAD_VIEWS_DB) $(QUAD_VIEWS_SPEF) $(QUAD_SDC_FILES) $(LAYOUT_COMMON) \
    flow/lpbk_quad/setup.tcl flow/lpbk_quad/views.tcl
$(BUILD)/lpbk_quad/views.inputs: SETTINGS = views from $(QUAD_VIEWS_FROM)

quad-views-placed:
	$(MAKE) quad-views QUAD_VIEWS_FROM=place

# top, on the partition's abstract
$(BUILD)/lpbk_top/%.odb: DESIGN = lpbk_top
$(BUILD)/lpbk_top/%.odb: NETLIST = $(TOP_NETLIST)
$(BUILD)/lpbk_top/%.odb: SDC = $(TOP_SDC)
$(BUILD)/lpbk_top/%.odb: PARTITION_LIBS = $(PARTITION_SLOW_LIB)
$(BUILD)/lpbk_top/%.odb: $(BUILD)/lpbk_top/%.inputs
	$(layout_stage)

$(BUILD)/lpbk_top/floorplan.inputs: $(TOP_NETLIST) $(PARTITION_FAST_LIB)
$(BUILD)/lpbk_top/floorplan.inputs: INPUTS = $(TOP_NETLIST) $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(TOP_SDC_FILES) $(LAYOUT_COMMON) \
    flow/lpbk_top/setup.tcl flow/lpbk_top/floorplan.tcl flow/lpbk_top/ports.tcl flow/scan_swap.tcl
$(BUILD)/lpbk_top/pdn.inputs: $(BUILD)/lpbk_top/floorplan.odb
$(BUILD)/lpbk_top/pdn.inputs: INPUTS = $(BUILD)/lpbk_top/floorplan.odb $(LAYOUT_COMMON) \
    flow/lpbk_top/setup.tcl flow/lpbk_top/pdn.tcl
$(BUILD)/lpbk_top/place.inputs: $(BUILD)/lpbk_top/pdn.odb
$(BUILD)/lpbk_top/place.inputs: INPUTS = $(BUILD)/lpbk_top/pdn.odb $(PARTITION_SLOW_LIB) $(TOP_SDC_FILES) $(LAYOUT_COMMON) \
    flow/lpbk_top/setup.tcl flow/lpbk_top/place.tcl flow/scan_stitch.tcl flow/scan_enable.tcl
$(BUILD)/lpbk_top/%.inputs: SETTINGS = threads $(THREADS)

# placed timing at the slow corner, one session a mode
$(BUILD)/lpbk_quad/place.%.timing.rpt: $(BUILD)/lpbk_quad/place.odb flow/place_timing.tcl constraints/lpbk_quad_%.sdc
	RESULTS_DIR=$(@D) DESIGN=lpbk_quad MODE=$* SDC_FILE=constraints/lpbk_quad_$*.sdc \
	    $(PNR) flow/place_timing.tcl 2>&1 | tee $(@D)/place.$*.timing.log
	test -s $@

$(BUILD)/lpbk_top/place.%.timing.rpt: $(BUILD)/lpbk_top/place.odb $(PARTITION_SLOW_LIB) flow/place_timing.tcl \
    constraints/lpbk_top_%.sdc
	RESULTS_DIR=$(@D) DESIGN=lpbk_top MODE=$* SDC_FILE=constraints/lpbk_top_$*.sdc PARTITION_LIBS="$(PARTITION_SLOW_LIB)" \
	    $(PNR) flow/place_timing.tcl 2>&1 | tee $(@D)/place.$*.timing.log
	test -s $@

# layout pictures
# The viewer leaves out cells under a pixel, so pictures are drawn three times larger and then
# shrunk to eight greys. The script fills partitions and macros with highlight groups, which exist
# only in a GUI session, so openroad runs with -gui offscreen and without saved viewer settings.
doc/images/lpbk_quad_placed.png: $(BUILD)/lpbk_quad/place.odb flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/lpbk_quad/placed.def PICTURE_PNG=$@ PICTURE_WIDTH=$$(( 3 * $(QUAD_PICTURE_WIDTH) )) \
	    openroad -gui -no_settings -exit flow/picture.tcl > $(BUILD)/lpbk_quad/picture.log 2>&1
	convert $@ -resize $(QUAD_PICTURE_WIDTH)x -colorspace Gray -colors 8 -depth 4 $@

doc/images/lpbk_top_placed.png: $(BUILD)/lpbk_top/place.odb flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/lpbk_top/placed.def PICTURE_PNG=$@ PICTURE_WIDTH=$$(( 3 * $(TOP_PICTURE_WIDTH) )) \
	    BLOCK_LEFS=$(PARTITION_LEF) openroad -gui -no_settings -exit flow/picture.tcl > $(BUILD)/lpbk_top/picture.log 2>&1
	convert $@ -resize $(TOP_PICTURE_WIDTH)x -colorspace Gray -colors 8 -depth 4 $@

# the routed top for the README with its M7 wires, small enough that only partitions, log macros,
# channels and the crossings read
doc/images/lpbk_top_routed.png: $(BUILD)/lpbk_top/eco.odb flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/lpbk_top/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$$(( 3 * $(README_PICTURE_WIDTH) )) \
	    BLOCK_LEFS=$(PARTITION_LEF) PICTURE_ROUTES=M7 openroad -gui -no_settings -exit flow/picture.tcl > $(BUILD)/lpbk_top/picture_routed.log 2>&1
	convert $@ -resize $(README_PICTURE_WIDTH)x $@

# the routed partition with its spare clusters, in colour
doc/images/lpbk_quad_spares.png: $(BUILD)/lpbk_quad/eco.odb flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/lpbk_quad/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$$(( 3 * $(QUAD_PICTURE_WIDTH) )) \
	    PICTURE_SPARES='eco_spare_*' openroad -gui -no_settings -exit flow/picture.tcl > $(BUILD)/lpbk_quad/picture_spares.log 2>&1
	convert $@ -resize $(QUAD_PICTURE_WIDTH)x -colors 16 $@

# The register region of the top after ECO 1, between the second and third log macro: the spares that
# the change took and its own nets in magenta, the nets that it taps and their drivers in cyan. The
# window is drawn at its final size, 25 pixels a um. Cells in no group are grey and would hide the
# wires, so grey is darkened after the picture is taken.
ECO1_PICTURE_AREA = 395 45 425 100
ECO1_PICTURE_WIDTH = 750

doc/images/lpbk_top_eco1_registers.png: $(BUILD)/lpbk_top_eco1/eco.odb flow/picture.tcl
	mkdir -p $(@D)
	cells=$$(awk '$$1 == "take" {print $$2}' $(ECO1_TAKEN)) && test -n "$$cells" && \
	taps=$$(awk '$$1 == "tap" {print $$NF} $$1 == "clock" {print $$2}' $(ECO1_TAKEN)) && test -n "$$taps" && \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/lpbk_top_eco1/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(ECO1_PICTURE_WIDTH) \
	    BLOCK_LEFS=$(PARTITION_LEF) PICTURE_AREA='$(ECO1_PICTURE_AREA)' PICTURE_SPARES='eco_spare_*' PICTURE_CELLS="$$cells" \
	    PICTURE_NETS='eco1_*' PICTURE_TAPS="$$taps" openroad -gui -no_settings -exit flow/picture.tcl \
	    > $(BUILD)/lpbk_top_eco1/picture_registers.log 2>&1
	convert $@ -alpha off -fx '(max(r,max(g,b)) - min(r,min(g,b))) < 0.2 ? 0.3 * u : u' -colors 32 -strip $@

# spare cluster tables of the integration notes, from the ECO stage's DEFs
SPARE_TABLES = python3 scripts/spare_clusters.py $(addprefix --lef ,$(CELL_LEFS) $(PARTITION_LEF))
QUAD_UNITS = --unit 'lane 0=^u_lane0\.' --unit 'lane 1=^u_lane1\.' --unit 'lane 2=^u_lane2\.' --unit 'lane 3=^u_lane3\.' \
    --unit 'merge=^u_merge\.' --unit 'registers=^u_regs\.' --unit 'MBIST controller=^u_march\.'
TOP_UNITS = --unit 'log=^u_log\.' --unit 'log MBIST controller=^u_log_march\.' --unit 'merge=^u_merge\.' \
    --unit 'registers=^u_regs\.' --unit 'MBIST sequencer=^u_mbist' --unit 'ring endpoint=^u_ring\.' \
    --unit 'frame sequencer=^u_frame' --unit 'PIPE buffer strip=^(input|output)[0-9]+$$@6.48'

doc/spare_clusters.rst: $(BUILD)/lpbk_quad/eco.odb $(BUILD)/lpbk_top/eco.odb scripts/spare_clusters.py
	{ $(SPARE_TABLES) --def $(BUILD)/lpbk_quad/final.def --title lpbk_quad $(QUAD_UNITS) && echo && \
	  $(SPARE_TABLES) --def $(BUILD)/lpbk_top/final.def --title lpbk_top $(TOP_UNITS); } > $@.new
	mv $@.new $@

# the top's clusters after ECO 1, whose taken spares are read from the netlist and held to the change's report
ECO1_TAKEN = $(BUILD)/lpbk_top_eco1/eco1.taken.rpt

doc/spare_clusters_eco1.rst: $(BUILD)/lpbk_top_eco1/eco.odb scripts/spare_clusters.py
	$(SPARE_TABLES) --def $(BUILD)/lpbk_top_eco1/final.def --title 'lpbk_top after ECO 1' --change 'ECO 1' \
	    --taken $(ECO1_TAKEN) > $@.new
	mv $@.new $@

# The bad case plants a taken spare that is not fixed and a spare whose input is off its tie net while its
# output is open, and then a change report that names another spare than the netlist takes. Both must be refused.
SPARE_BAD = $(BUILD)/check/spare_clusters_bad
SPARE_CASE = python3 scripts/spare_clusters.py $(addprefix --lef ,$(CELL_LEFS)) --def tests/cases/spare_taken_placed.def \
    --title bad --change 'ECO 1'

check-spare-clusters-bad:
	mkdir -p $(BUILD)/check
	rm -f $(SPARE_BAD)_*.log
	! $(SPARE_CASE) --taken tests/cases/spare_taken.rpt > $(SPARE_BAD)_netlist.log 2>&1
	grep -q '^FAIL eco_spare_c00_nand2x1_0 is taken by ECO 1 but not fixed' $(SPARE_BAD)_netlist.log
	grep -q '^FAIL eco_spare_c00_nor2x1_0/A is on flag_n, which no spare tie drives' $(SPARE_BAD)_netlist.log
	! $(SPARE_CASE) --taken tests/cases/spare_taken_other.rpt > $(SPARE_BAD)_report.log 2>&1
	grep -q '^FAIL tests/cases/spare_taken_other.rpt names eco_spare_c00_nand2x1_1 taken, but it drives no net' \
	    $(SPARE_BAD)_report.log
	grep -q '^FAIL eco_spare_c00_nand2x1_0 drives a net, but tests/cases/spare_taken_other.rpt' $(SPARE_BAD)_report.log
	@echo "spare tables with a loose taken spare, a half-wired spare and a wrong change report refused as expected"

# floorplan and scan targets on the placed levels
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py

check-floorplan: check-floorplan-quad check-floorplan-top

check-floorplan-quad: $(BUILD)/lpbk_quad/place.odb
	$(FLOORPLAN_CHECK) --def $(BUILD)/lpbk_quad/placed.def --settings flow/lpbk_quad/setup.tcl

check-floorplan-top: $(BUILD)/lpbk_top/place.odb
	$(FLOORPLAN_CHECK) --def $(BUILD)/lpbk_top/placed.def --settings flow/lpbk_top/setup.tcl \
	    --partition-lef $(PARTITION_LEF)

# The bad cases move one ring off its lane column and make the die one row pair taller than the
# frozen outline, and must be refused.
check-floorplan-bad: $(BUILD)/lpbk_quad/place.odb
	mkdir -p $(BUILD)/check
	sed -f tests/cases/quad_ring_moved.sed $(BUILD)/lpbk_quad/placed.def > $(BUILD)/check/quad_ring_moved.def
	! $(FLOORPLAN_CHECK) --def $(BUILD)/check/quad_ring_moved.def --settings flow/lpbk_quad/setup.tcl \
	    > $(BUILD)/check/quad_ring_moved.log 2>&1
	grep -q 'u_lane2.u_ring.u_ram' $(BUILD)/check/quad_ring_moved.log
	sed -f tests/cases/quad_outline_taller.sed $(BUILD)/lpbk_quad/placed.def > $(BUILD)/check/quad_outline_taller.def
	! $(FLOORPLAN_CHECK) --def $(BUILD)/check/quad_outline_taller.def --settings flow/lpbk_quad/setup.tcl \
	    > $(BUILD)/check/quad_outline_taller.log 2>&1
	grep -q '^FAIL die 142.182 x 114.480 um, the frozen outline is 142.182 x 113.940 um' \
	    $(BUILD)/check/quad_outline_taller.log
	@echo "bad floorplans refused as expected"

# The second bad case sets the first log macro back 4 um from its region's edge, which widens the
# channel beside u_quad1 past the specification's 12 um.
check-floorplan-bad-channel: $(BUILD)/lpbk_top/place.odb
	mkdir -p $(BUILD)/check
	sed -f tests/cases/top_log_inset.sed $(BUILD)/lpbk_top/placed.def > $(BUILD)/check/top_log_inset.def
	! $(FLOORPLAN_CHECK) --def $(BUILD)/check/top_log_inset.def --settings flow/lpbk_top/setup.tcl \
	    --partition-lef $(PARTITION_LEF) > $(BUILD)/check/top_log_inset.log 2>&1
	grep -q 'channel of .* between u_quad1' $(BUILD)/check/top_log_inset.log
	@echo "wide channel refused as expected"
