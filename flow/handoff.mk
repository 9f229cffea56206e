# hand-off views of both levels: GDS, LEF, Liberty of each corner, netlist, SPEF, SDC of each mode and
# the pin order, gathered under build/handoff/LEVEL
HANDOFF = $(BUILD)/handoff
TOP_VIEWS = $(BUILD)/lpbk_top/views
TOP_VIEW_CORNERS = slow typical fast
HANDOFF_CHECK = $(HANDOFF)/check

.PHONY: handoff top-views check-handoff-views-bad

handoff: $(HANDOFF)/lpbk_quad/done $(HANDOFF)/lpbk_top/done
top-views: $(TOP_VIEWS)/lpbk_top_fast.lib

# top views, one session a corner, each with the partition's view of its corner
$(TOP_VIEWS)/lpbk_top_fast.lib: $(TOP_VIEWS).inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	for corner in $(TOP_VIEW_CORNERS); do \
	  RESULTS_DIR=$(@D) VIEW_CORNER=$$corner VIEW_DB=$(TOP)/route.odb VIEW_SPEF=$(TOP)/final.spef SDC_FILE=$(TOP_SDC) \
	    VIEW_PARTITION_LIB=$(QUAD_VIEWS)/lpbk_quad_$$corner.lib $(PNR) flow/lpbk_top/views.tcl 2>&1 | tee $(@D)/$$corner.log \
	    || exit 1; \
	done
	test -s $(@D)/lpbk_top.lef && test -s $(@D)/lpbk_top_slow.lib && test -s $(@D)/lpbk_top_typical.lib && test -s $@

$(TOP_VIEWS).inputs: $(TOP)/final.timing.rpt $(PARTITION_FAST_LIB)
$(TOP_VIEWS).inputs: INPUTS = $(TOP)/route.odb $(TOP)/final.spef $(TOP_SDC_FILES) $(LAYOUT_COMMON) $(PARTITION_SLOW_LIB) \
    $(PARTITION_TYPICAL_LIB) $(PARTITION_FAST_LIB) flow/lpbk_top/setup.tcl flow/lpbk_top/views.tcl
$(TOP_VIEWS).inputs: SETTINGS = top views

# The views' constraints leave out the driving cells. The bad case adds one on the clock port, and the
# partition's view script must refuse it. The placed partition serves, so that the case runs before routing.
check-handoff-views-bad: $(BUILD)/lpbk_quad/place.odb
	rm -rf $(HANDOFF_CHECK)/views_driven
	mkdir -p $(HANDOFF_CHECK)/views_driven
	! RESULTS_DIR=$(HANDOFF_CHECK)/views_driven VIEW_CORNER=fast VIEW_DB=$< VIEW_SPEF= \
	    SDC_FILE=tests/cases/lpbk_quad_func_driven.sdc $(PNR) flow/lpbk_quad/views.tcl > $(HANDOFF_CHECK)/views_driven.log 2>&1
	grep -q 'the constraints of the fast view set a driving cell' $(HANDOFF_CHECK)/views_driven.log
	test ! -e $(HANDOFF_CHECK)/views_driven/lpbk_quad_fast.lib
	@echo "view constraints with a driving cell refused as expected"

# one folder a level; the constraints source the sign-off helper named in their common file
define handoff_level
mkdir -p $(@D)/sdc
cp $1/final.gds $(@D)/$2.gds
cp $3/$2.lef $(foreach corner,slow typical fast,$3/$2_$(corner).lib) $(@D)/
cp $1/final.v $(@D)/$2.v
cp $1/final.spef $(@D)/$2.spef
cp constraints/$2_*.sdc $(@D)/sdc/
$(PYTHON) scripts/pin_order.py --def $1/final.def -o $(@D)/$2_pins.csv
touch $@
endef

$(HANDOFF)/lpbk_quad/done: $(QUAD)/final.gds $(QUAD)/final.timing.rpt $(PARTITION_FAST_LIB) scripts/pin_order.py
	rm -rf $(@D)
	$(call handoff_level,$(QUAD),lpbk_quad,$(QUAD_VIEWS))

$(HANDOFF)/lpbk_top/done: $(TOP)/final.gds $(TOP)/final.timing.rpt $(TOP_VIEWS)/lpbk_top_fast.lib scripts/pin_order.py
	rm -rf $(@D)
	$(call handoff_level,$(TOP),lpbk_top,$(TOP_VIEWS))
