SYNTH = gatesyn
PNR = laypnr -exit
SIM = poppy
EQUIV = eqcheck

# Threads are pinned so that every run repeats exactly.
THREADS = 8

comma = ,
empty =
space = $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $1)))]

# synthesis
constraints = $(sort constraints/$1_func.sdc $(wildcard constraints/$1_*.sdc))
SYNTH_INPUTS = $(RTL) tools/synth.tcl tools/tools.mk $(SDC_HELPER_DIR)/sdc.tcl $(LIBERTY) $(MACRO_LIBERTY)

define synthesize
rm -rf $(@D)
mkdir -p $(@D)
SYNTH_TOP=$(notdir $(basename $@)) SYNTH_OUT=$(@D) SYNTH_RTL="$(RTL)" \
    SYNTH_SDC=constraints/$(notdir $(basename $@))_func.sdc SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
    SYNTH_LIBERTY="$(LIBERTY) $(MACRO_LIBERTY)" SYNTH_BLACKBOXES="$(BOXES)" \
    SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_THREADS=$(THREADS) \
    $(SYNTH) tools/synth.tcl 2>&1 | tee $(@D)/synth.log
endef

$(BUILD)/lpbk_quad/synth/lpbk_quad.v: PARAMETERS = $(if $(SIG_ENTRIES),SIG_ENTRIES=$(SIG_ENTRIES))
$(BUILD)/lpbk_quad/synth/lpbk_quad.v: $(BUILD)/lpbk_quad/synth.inputs
	$(synthesize)

$(BUILD)/lpbk_quad/synth.inputs: INPUTS = $(SYNTH_INPUTS) $(call constraints,lpbk_quad)
$(BUILD)/lpbk_quad/synth.inputs: SETTINGS = $(shell $(SYNTH) --version) SIG_ENTRIES=$(SIG_ENTRIES)

$(BUILD)/lpbk_top/synth/lpbk_top.v: BOXES = lpbk_quad
$(BUILD)/lpbk_top/synth/lpbk_top.v: $(BUILD)/lpbk_top/synth.inputs
	$(synthesize)

$(BUILD)/lpbk_top/synth.inputs: INPUTS = $(SYNTH_INPUTS) $(call constraints,lpbk_top)
$(BUILD)/lpbk_top/synth.inputs: SETTINGS = $(shell $(SYNTH) --version)

# equivalence of the quad netlist with the RTL
# The checker runs in the level's real folder with every input one folder below it. Scan
# outputs leave the reference and a copy of the netlist, and scan_en is held at 0 in the job.
EQUIV_NETLIST = $(BUILD)/lpbk_quad/synth/lpbk_quad.v
EQUIV_HINTS = synth/stages

$(BUILD)/lpbk_quad/equiv/passed: $(BUILD)/lpbk_quad/equiv.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) ref --top lpbk_quad $(addprefix --lib ,$(LIBERTY) $(MACRO_LIBERTY)) --remove-port scan_out \
	    --findings $(@D)/findings.txt -o $(@D)/reference.v $(RTL)
	python3 scripts/netlist_without_port.py scan_out $(EQUIV_NETLIST) $(@D)/lpbk_quad.v
	{ cat tools/eqcheck/lpbk_quad.yaml; \
	  echo "hints: $(call yaml_list,$(EQUIV_HINTS))"; \
	  echo "liberty_files: $(call yaml_list,$(LIBERTY) $(MACRO_LIBERTY))"; \
	  echo "threads: $(THREADS)"; } > $(@D)/job.yaml
	cd -P $(BUILD)/lpbk_quad && time $(EQUIV) --config equiv/job.yaml
	touch $@

$(BUILD)/lpbk_quad/equiv.inputs: $(EQUIV_NETLIST)
$(BUILD)/lpbk_quad/equiv.inputs: INPUTS = $(EQUIV_NETLIST) $(RTL) tools/eqcheck/lpbk_quad.yaml tools/tools.mk scripts/netlist_without_port.py $(LIBERTY) $(MACRO_LIBERTY)
$(BUILD)/lpbk_quad/equiv.inputs: SETTINGS = $(shell $(SYNTH) --version) $(shell $(EQUIV) --version) $(EQUIV_HINTS)

# simulation of the testbench on the RTL, one run a test
TESTS = workload errors resync skp log reset_core reset_ring mbist mbist_fault restart scrambler rx_ahead reset_short
SEED = 1

$(BUILD)/sim/%.passed: $(BUILD)/sim.inputs
	mkdir -p $(@D)
	$(SIM) sim $(RTL) $(BENCH) --top lpbk_tb --seed $(SEED) +test=$* 2>&1 | tee $(@D)/$*.log
	grep -q '^BENCH PASS' $(@D)/$*.log
	touch $@

$(BUILD)/sim.inputs: INPUTS = $(RTL) $(BENCH) tools/tools.mk
$(BUILD)/sim.inputs: SETTINGS = $(shell $(SIM) --version) seed $(SEED)
