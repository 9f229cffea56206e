SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

BUILD = build
FLOW_HOME ?= /opt/orfs/flow
# the layout scripts read it from the environment
export FLOW_HOME
SDC_HELPER_DIR = /opt/signoff

# sources, packages first
packages_first = $(sort $(filter %_pkg.sv,$1)) $(sort $(filter-out %_pkg.sv,$1))
RTL = $(call packages_first,$(wildcard rtl/*.sv))
BENCH = $(foreach folder,tb/models model tb,$(call packages_first,$(wildcard $(folder)/*.sv)))

# SIG_ENTRIES of lpbk_quad for synthesis; empty keeps the RTL default
SIG_ENTRIES =

# The slow corner in three flavours. The first file read sets the time unit (ps), and LVT
# is named first.
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT = LVT RVT SLVT
LIBERTY = $(foreach vt,$(VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
    SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBERTY = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x256.lib

.PHONY: all synth-quad synth-top equiv-quad count sim clean FORCE

all: synth-quad synth-top

include tools/tools.mk
-include flow/flow.mk
include tools/checks.mk
-include flow/route.mk
-include flow/top_route.mk
-include flow/eco1.mk
-include flow/handoff.mk
include tools/g11.mk
-include flow/g11.mk
-include flow/x8.mk
-include flow/handoff_x8.mk

synth-quad: $(BUILD)/lpbk_quad/synth/lpbk_quad.v
synth-top: $(BUILD)/lpbk_top/synth/lpbk_top.v
equiv-quad: $(BUILD)/lpbk_quad/equiv/passed
sim: $(TESTS:%=$(BUILD)/sim/%.passed)

count: synth-quad synth-top
	@cat $(BUILD)/lpbk_quad/synth/counts.txt
	@echo
	@cat $(BUILD)/lpbk_top/synth/counts.txt

# A stage depends on its stamp, which holds the hashes of the stage's input files and its
# settings, and is rewritten only when they change. Dates alone never redo a stage. make signoff
# runs several make calls at once that read the same stamps, so each writes its own new file.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(INPUTS) > $$new && echo '$(SETTINGS)' >> $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

clean:
	rm -rf $(BUILD)/lpbk_quad $(BUILD)/lpbk_top $(BUILD)/sim $(BUILD)/sim.inputs

# continuous integration, the test command of the README
.PHONY: ci signoff
ci:
	scripts/ci.sh

# every level rebuilt, signed off and checked by the project's own scripts
signoff:
	scripts/signoff.sh
