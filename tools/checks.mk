# recipes of the project's own checks that run the simulator, the router or synthesis
include scripts/checks.mk

.PHONY: check-mutant-proofs check-mutant-proofs-bad mutant-equiv check-reset-x check-reset-x-bad check-reset-x-eco1 check-reset-x-eco1-bad eco1-sim-bad check-scan-shift-quad check-scan-shift-top check-scan-shift-bad \
    check-memory-paths check-memory-paths-quad check-memory-paths-top check-memory-paths-bad \
    check-flat-timing check-flat-timing-placed check-flat-timing-bad \
    eco1-check-reset-x eco1-check-reset-x-netlist eco1-check-reset-x-bad eco1-check-flat-timing-bad

TB_MODELS = $(call packages_first,$(wildcard tb/models/*.sv))

# four-state reset
check-reset-x:
	mkdir -p $(CHECKS)
	$(SIM) sim $(RTL) $(TB_MODELS) tests/reset_x_tb.sv --top reset_x_tb --seed $(SEED) 2>&1 | tee $(CHECKS)/reset_x.log
	grep -q '^RESET X PASS' $(CHECKS)/reset_x.log

RESET_X_BAD = $(CHECKS)/reset_x_bad

check-reset-x-bad:
	rm -rf $(RESET_X_BAD)
	mkdir -p $(RESET_X_BAD)
	cp $(RTL) $(RESET_X_BAD)
	sed -i -f tests/cases/mbist_done_no_reset.sed $(RESET_X_BAD)/lpbk_mbist_seq.sv
	! cmp -s rtl/lpbk_mbist_seq.sv $(RESET_X_BAD)/lpbk_mbist_seq.sv
	! $(SIM) sim $(addprefix $(RESET_X_BAD)/,$(notdir $(RTL))) $(TB_MODELS) tests/reset_x_tb.sv --top reset_x_tb \
	    --seed $(SEED) > $(RESET_X_BAD).log 2>&1
	grep -q 'unknown after reset .*mbist_done' $(RESET_X_BAD).log
	@echo "mbist_done without reset refused as expected"

# the ECO 1 copy: four-state reset, and the flag's own test on copies with a planted fault
# ECO1_* come from flow/eco1.mk, included later, so they are named in recipes only
ECO1_BAD = $(BUILD)/lpbk_top_eco1/bad
eco1_bad_rtl = rm -rf $(ECO1_BAD)/$1 && mkdir -p $(ECO1_BAD)/$1 && cp $(ECO1_RTL) $(ECO1_BAD)/$1 && \
    sed -i -f tests/cases/$2 $(ECO1_BAD)/$1/lpbk_regs.sv && ! cmp -s $(ECO1_SRC)/rtl/lpbk_regs.sv $(ECO1_BAD)/$1/lpbk_regs.sv

check-reset-x-eco1: eco1-src
	mkdir -p $(CHECKS)
	$(SIM) sim $(ECO1_RTL) $(TB_MODELS:%=$(ECO1_SRC)/%) $(ECO1_SRC)/tests/reset_x_tb.sv --top reset_x_tb --seed $(SEED) 2>&1 | \
	    tee $(CHECKS)/reset_x_eco1.log
	grep -q '^RESET X PASS' $(CHECKS)/reset_x_eco1.log

check-reset-x-eco1-bad: eco1-src
	$(call eco1_bad_rtl,reset_x,eco1_dropped_no_reset.sed)
	! $(SIM) sim $(addprefix $(ECO1_BAD)/reset_x/,$(notdir $(ECO1_RTL))) $(TB_MODELS:%=$(ECO1_SRC)/%) $(ECO1_SRC)/tests/reset_x_tb.sv \
	    --top reset_x_tb --seed $(SEED) > $(ECO1_BAD)/reset_x.log 2>&1
	grep -q 'unknown after reset .*STATUS read answer' $(ECO1_BAD)/reset_x.log
	@echo "STATUS.dropped without reset refused as expected"

eco1-sim-bad: eco1-src
	$(call eco1_bad_rtl,run_start,eco1_dropped_kept_at_run_start.sed)
	$(SIM) sim $(addprefix $(ECO1_BAD)/run_start/,$(notdir $(ECO1_RTL))) $(ECO1_BENCH) --top lpbk_tb --seed $(SEED) +test=dropped \
	    > $(ECO1_BAD)/run_start.log 2>&1 || true
	grep -q '^BENCH FAIL' $(ECO1_BAD)/run_start.log
	grep -q 'STATUS after a run start with the pipeline empty: read 0x00000043 expected 0x00000003' $(ECO1_BAD)/run_start.log
	@echo "STATUS.dropped kept across a run start refused as expected"
# four-state reset of the ECO 1 top, with the new flag read from a dump, since the bench samples only
# outputs and the flag reaches none while STATUS is not read
# The bench samples from 103.2 ns on, after both resets and 60 ns of release.
RESET_X_FROM_NS = 103.2
reset_x_known = $(PYTHON) scripts/check_known_after_reset.py --vcd $1 --from-ns $(RESET_X_FROM_NS) $2
ECO1_TB_MODELS = $(TB_MODELS:%=$(BUILD)/lpbk_top_eco1/src/%)
reset_x_eco1 = $(SIM) sim --threads 2 --build-threads 1 $1 $(ECO1_TB_MODELS) $(BUILD)/lpbk_top_eco1/src/tests/reset_x_tb.sv \
    --top reset_x_tb --seed $(SEED) -vcd $2

# the patched bench on the patched RTL
eco1-check-reset-x: $(BUILD)/lpbk_top_eco1/src/patched
	mkdir -p $(ECO1_CHECKS)
	rm -f $(ECO1_CHECKS)/reset_x.vcd
	$(call reset_x_eco1,$(ECO1_RTL),$(ECO1_CHECKS)/reset_x.vcd) > $(ECO1_CHECKS)/reset_x.log 2>&1
	grep -q '^RESET X PASS' $(ECO1_CHECKS)/reset_x.log
	$(call reset_x_known,$(ECO1_CHECKS)/reset_x.vcd,reset_x_tb.dut.u_regs.dropped=0)

# The routed netlists with the cell models. The bench's own verdict is not taken, because it samples
# scan_out whole, and the last flops of six chains (2 in each partition, 25 and 27 at the top) have no
# reset and stay unknown until traffic loads them. Every other output it samples is read from the dump
# instead, with the new flop's QN net.
RESET_X_NETLIST_KNOWN = $(addprefix reset_x_tb.,ring_out mbist_done pipe_tx_data_valid pipe_tx_start_block \
    pipe_tx_sync_header) $(foreach quad,0 1 2 3,$(addprefix reset_x_tb.dut.u_quad$(quad).,rec_valid rec_age \
    rec_drop_count reg_rsp_valid mbist_done))

eco1-check-reset-x-netlist: $(QUAD_ROUTED) $(ECO1_NETLIST) $(CELL_MODELS) $(ICG_MODELS)
	mkdir -p $(ECO1_CHECKS)
	rm -f $(ECO1_CHECKS)/reset_x_netlist.vcd
	$(SIM) sim --threads 2 --build-threads 1 -nospecify $(SCAN_MODELS) $(QUAD_ROUTED) $(ECO1_NETLIST) \
	    tests/reset_x_tb.sv --top reset_x_tb --seed $(SEED) -vcd $(ECO1_CHECKS)/reset_x_netlist.vcd \
	    > $(ECO1_CHECKS)/reset_x_netlist.log 2>&1 || true
	grep -Eq '^RESET X (PASS|FAIL: [0-9]+ samples)' $(ECO1_CHECKS)/reset_x_netlist.log
	$(call reset_x_known,$(ECO1_CHECKS)/reset_x_netlist.vcd,$(RESET_X_NETLIST_KNOWN) reset_x_tb.dut.eco1_dropped=0)

# the patched RTL with the flag's reset taken out
eco1-check-reset-x-bad: $(BUILD)/lpbk_top_eco1/src/patched
	rm -rf $(ECO1_CHECKS)/reset_x_bad
	mkdir -p $(ECO1_CHECKS)/reset_x_bad
	cp $(ECO1_RTL) $(ECO1_CHECKS)/reset_x_bad
	sed -i -f tests/cases/dropped_no_reset.sed $(ECO1_CHECKS)/reset_x_bad/lpbk_regs.sv
	! cmp -s $(BUILD)/lpbk_top_eco1/src/rtl/lpbk_regs.sv $(ECO1_CHECKS)/reset_x_bad/lpbk_regs.sv
	$(call reset_x_eco1,$(addprefix $(ECO1_CHECKS)/reset_x_bad/,$(notdir $(ECO1_RTL))),$(ECO1_CHECKS)/reset_x_bad.vcd) \
	    > $(ECO1_CHECKS)/reset_x_bad.log 2>&1 || true
	grep -Eq '^RESET X (PASS|FAIL: [0-9]+ samples)' $(ECO1_CHECKS)/reset_x_bad.log
	! $(call reset_x_known,$(ECO1_CHECKS)/reset_x_bad.vcd,reset_x_tb.dut.u_regs.dropped=0) > $(ECO1_CHECKS)/reset_x_bad_check.log 2>&1
	grep -q '^FAIL reset_x_tb.dut.u_regs.dropped unknown after reset: x at 103.2 ns$$' $(ECO1_CHECKS)/reset_x_bad_check.log
	@echo "flag without reset refused as expected"

# equivalence of the ECO 1 top's routed netlist with the patched RTL
# As for the partition, with the partitions and macros compared at their pins and the stages of the top's
# synthesis as hints, without which the search finds no relation since release 1.9. Both clocks are listed,
# so control_rule is off and glitches and crossings go unchecked, and test_mode is held at 0 as well.
# The recipe stays out of tools.mk, which every layout stage takes as an input.
EQUIV_THREADS = $(THREADS)

define eco1_equiv
rm -rf $1
mkdir -p $1
$(SYNTH) ref --top lpbk_top $(addprefix --lib ,$(LIBERTY) $(MACRO_LIBERTY)) --blackbox lpbk_quad --remove-port scan_out \
    --findings $1/findings.txt -o $1/reference.v $(ECO1_RTL) > $1/reference.log 2>&1
python3 scripts/netlist_without_port.py scan_out $2 $1/lpbk_top.v
{ cat tools/eqcheck/lpbk_top_eco1.yaml; \
  echo "input_paths:"; \
  echo "  - ['$(notdir $1)/reference.v', '$(notdir $1)/reference.v.boxes']"; \
  echo "  - ['$(notdir $1)/lpbk_top.v', '$(notdir $1)/reference.v.boxes']"; \
  echo "report_json: $(notdir $1)/report.json"; \
  echo "log_file: $(notdir $1)/eqcheck.log"; \
  echo "hints: $(call yaml_list,$(EQUIV_HINTS))"; \
  echo "liberty_files: $(call yaml_list,$(LIBERTY) $(MACRO_LIBERTY))"; \
  echo "threads: $(EQUIV_THREADS)"; } > $1/job.yaml
endef

.PHONY: eco1-equiv eco1-equiv-bad

eco1-equiv: $(BUILD)/lpbk_top_eco1/equiv/passed

# On the release 1.9 top the search finds no relation between the patched RTL and the ECO netlist in
# one job, with or without hints, so the proof passes through the patched RTL's synthesized netlist: the
# RTL against that netlist, then that netlist against the ECO netlist, each job with the same claim.
ECO1_SYNTH_NETLIST = $(BUILD)/lpbk_top_eco1/synth/lpbk_top.v

define netlist_equiv
rm -rf $1
mkdir -p $1
cp $(BUILD)/lpbk_top_eco1/equiv/reference.v.boxes $1/
python3 scripts/netlist_without_port.py scan_out $2 $1/golden.v
python3 scripts/netlist_without_port.py scan_out $3 $1/lpbk_top.v
{ cat tools/eqcheck/lpbk_top_eco1.yaml; \
  echo "input_paths:"; \
  echo "  - ['$(notdir $1)/golden.v', '$(notdir $1)/reference.v.boxes']"; \
  echo "  - ['$(notdir $1)/lpbk_top.v', '$(notdir $1)/reference.v.boxes']"; \
  echo "report_json: $(notdir $1)/report.json"; \
  echo "log_file: $(notdir $1)/eqcheck.log"; \
  echo "liberty_files: $(call yaml_list,$(LIBERTY) $(MACRO_LIBERTY))"; \
  echo "threads: $(EQUIV_THREADS)"; } > $1/job.yaml
endef

$(BUILD)/lpbk_top_eco1/equiv/passed: $(BUILD)/lpbk_top_eco1/equiv.inputs
	$(call eco1_equiv,$(@D),$(ECO1_SYNTH_NETLIST))
	cd -P $(BUILD)/lpbk_top_eco1 && time $(EQUIV) --config equiv/job.yaml 2>&1 | tee equiv/run.log
	$(call netlist_equiv,$(BUILD)/lpbk_top_eco1/equiv_netlist,$(ECO1_SYNTH_NETLIST),$(ECO1_NETLIST))
	cd -P $(BUILD)/lpbk_top_eco1 && time $(EQUIV) --config equiv_netlist/job.yaml 2>&1 | tee equiv_netlist/run.log
	touch $@

$(BUILD)/lpbk_top_eco1/equiv.inputs: $(ECO1_NETLIST) $(BUILD)/lpbk_top_eco1/src/patched
$(BUILD)/lpbk_top_eco1/equiv.inputs: INPUTS = $(ECO1_NETLIST) $(ECO1_SYNTH_NETLIST) $(ECO1_RTL) tools/eqcheck/lpbk_top_eco1.yaml tools/checks.mk \
    scripts/netlist_without_port.py $(LIBERTY) $(MACRO_LIBERTY)
$(BUILD)/lpbk_top_eco1/equiv.inputs: SETTINGS = $(shell $(SYNTH) --version) $(shell $(EQUIV) --version) $(EQUIV_HINTS)

# The ECO netlist with the data input of STATUS bit 6's register moved back to its release 1.2 net must
# differ at ring_out, over which STATUS is read, and must not end without an answer.
ECO1_EQUIV_BAD = $(BUILD)/lpbk_top_eco1/equiv_bad

eco1-equiv-bad: $(ECO1_NETLIST) $(BUILD)/lpbk_top_eco1/src/patched $(BUILD)/lpbk_top_eco1/equiv/passed
	sed -f tests/cases/eco1_status_unwired.sed $(ECO1_NETLIST) > $(BUILD)/lpbk_top_eco1/status_unwired.v
	! cmp -s $(ECO1_NETLIST) $(BUILD)/lpbk_top_eco1/status_unwired.v
	$(call netlist_equiv,$(ECO1_EQUIV_BAD),$(ECO1_SYNTH_NETLIST),$(BUILD)/lpbk_top_eco1/status_unwired.v)
	cd -P $(BUILD)/lpbk_top_eco1 && { $(EQUIV) --config equiv_bad/job.yaml > equiv_bad/run.log 2>&1; test $$? -eq 1; }
	grep -q 'Found difference for PO: ring_out' $(ECO1_EQUIV_BAD)/run.log
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO1_EQUIV_BAD)/run.log
	@echo "STATUS bit 6 unwired refused as expected"

# The partition's job on its synthesized netlist with the NOR2 in front of u_regs.rsp_data[5] turned into a
# NAND2 must differ at reg_rsp_data[5], and must not end without an answer.
QUAD_EQUIV_BAD = $(BUILD)/lpbk_quad/equiv_bad
QUAD_EQUIV_BAD_NETLIST = $(BUILD)/lpbk_quad/synth/lpbk_quad.v

.PHONY: equiv-quad-bad

equiv-quad-bad: $(QUAD_EQUIV_BAD_NETLIST)
	rm -rf $(QUAD_EQUIV_BAD)
	mkdir -p $(QUAD_EQUIV_BAD)
	sed -f tests/cases/quad_rsp_gate_changed.sed $< > $(QUAD_EQUIV_BAD)/changed.v
	! cmp -s $< $(QUAD_EQUIV_BAD)/changed.v
	$(SYNTH) ref --top lpbk_quad $(addprefix --lib ,$(LIBERTY) $(MACRO_LIBERTY)) --remove-port scan_out \
	    --findings $(QUAD_EQUIV_BAD)/findings.txt -o $(QUAD_EQUIV_BAD)/reference.v $(RTL) > $(QUAD_EQUIV_BAD)/reference.log 2>&1
	python3 scripts/netlist_without_port.py scan_out $(QUAD_EQUIV_BAD)/changed.v $(QUAD_EQUIV_BAD)/lpbk_quad.v
	{ sed 's#equiv/#equiv_bad/#g' tools/eqcheck/lpbk_quad.yaml; \
	  echo "hints: $(call yaml_list,$(EQUIV_HINTS))"; \
	  echo "liberty_files: $(call yaml_list,$(LIBERTY) $(MACRO_LIBERTY))"; \
	  echo "threads: $(EQUIV_THREADS)"; } > $(QUAD_EQUIV_BAD)/job.yaml
	cd -P $(BUILD)/lpbk_quad && { time $(EQUIV) --config equiv_bad/job.yaml > equiv_bad/run.log 2>&1; test $$? -eq 1; }
	grep -q 'Found difference for PO: reg_rsp_data\[5\]' $(QUAD_EQUIV_BAD)/run.log
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(QUAD_EQUIV_BAD)/run.log
	@echo "partition netlist with a changed gate refused as expected"

# netlists and estimated parasitics of the placed levels
$(CHECKS)/%_placed.v: $(BUILD)/%/place.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ SPEF=$(@:.v=.spef) $(PNR) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1
	test -s $@ && test -s $(@:.v=.spef)

$(CHECKS)/%_placed.spef: $(CHECKS)/%_placed.v ;

# netlists of the routed levels without their physical-only cells
$(CHECKS)/%_routed.v: $(BUILD)/%/eco.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1
	test -s $@

# cell models for netlist simulation; the clock gate and the macros take the testbench's models
CELL_MODELS = $(CHECKS)/cells.v

$(CELL_MODELS): $(LIBERTY)
	mkdir -p $(@D)
	$(SYNTH) models $(addprefix --lib ,$(LIBERTY)) -o $@ > $(@:.v=.log) 2>&1

# scan shift through every chain, at the shift period
SCAN_QUAD_NETLIST ?= $(CHECKS)/lpbk_quad_placed.v
SCAN_TOP_NETLIST ?= $(CHECKS)/lpbk_top_placed.v
# The routed netlists hold clock gates of every size and flavor, whose models are written from the LEFs.
ICG_MODELS = $(CHECKS)/icg_cells.v

$(ICG_MODELS): scripts/icg_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/icg_models.py $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) -o $@

SCAN_MODELS = $(CELL_MODELS) $(ICG_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/lpbk_sram_fault_pkg.sv \
    tb/models/fakeram_256x64.sv tb/models/fakeram7_256x256.sv
scan_shift = $(SIM) sim -D SCAN_LEVEL=$1 -D SCAN_CHAINS=$2 -nospecify $(SCAN_MODELS) $3 tests/scan_shift_tb.sv \
    --top scan_shift_tb --seed $(SEED)

check-scan-shift-quad: $(SCAN_QUAD_NETLIST) $(CELL_MODELS) $(ICG_MODELS)
	$(call scan_shift,lpbk_quad,6,$(SCAN_QUAD_NETLIST)) 2>&1 | tee $(CHECKS)/scan_shift_quad.log
	grep -q '^SCAN SHIFT PASS' $(CHECKS)/scan_shift_quad.log

check-scan-shift-top: $(SCAN_QUAD_NETLIST) $(SCAN_TOP_NETLIST) $(CELL_MODELS) $(ICG_MODELS)
	$(call scan_shift,lpbk_top,28,$(SCAN_QUAD_NETLIST) $(SCAN_TOP_NETLIST)) 2>&1 | tee $(CHECKS)/scan_shift_top.log
	grep -q '^SCAN SHIFT PASS' $(CHECKS)/scan_shift_top.log

check-scan-shift-bad: $(SCAN_QUAD_NETLIST) $(CELL_MODELS) $(ICG_MODELS)
	sed -f tests/cases/scan_si_reconnected.sed $(SCAN_QUAD_NETLIST) > $(CHECKS)/scan_broken.v
	! cmp -s $(SCAN_QUAD_NETLIST) $(CHECKS)/scan_broken.v
	! $(call scan_shift,lpbk_quad,6,$(CHECKS)/scan_broken.v) > $(CHECKS)/scan_shift_bad.log 2>&1
	grep -q '^SCAN SHIFT FAIL: 1 of 6' $(CHECKS)/scan_shift_bad.log
	@echo "broken scan chain refused as expected"

# memory BIST bench, on the RTL and on the routed netlists of both levels with the macros' models
MBIST_QUAD_NETLIST ?= $(CHECKS)/lpbk_quad_routed.v
MBIST_TOP_NETLIST ?= $(CHECKS)/lpbk_top_routed.v
MBIST_RTL = $(RTL)
MBIST_BENCH = tb/lpbk_mbist_tb.sv
mbist_sim = $(SIM) sim --threads 2 --build-threads 1 --seed $(SEED) $1 $(MBIST_BENCH) --top lpbk_mbist_tb +test=$2

# A run that stops early leaves no log behind, so that no check reads a stale one.
$(MBIST_DIR)/rtl_%.log: $(MBIST_DIR)/rtl.inputs
	rm -f $@
	$(call mbist_sim,$(MBIST_RTL) $(TB_MODELS),$*) > $@.new 2>&1
	mv $@.new $@

$(MBIST_DIR)/netlist_%.log: $(MBIST_DIR)/netlist.inputs
	rm -f $@
	$(call mbist_sim,-nospecify $(SCAN_MODELS) $(MBIST_QUAD_NETLIST) $(MBIST_TOP_NETLIST),$*) > $@.new 2>&1
	mv $@.new $@

$(MBIST_DIR)/rtl.inputs: INPUTS = $(MBIST_RTL) $(TB_MODELS) $(MBIST_BENCH) tools/checks.mk
$(MBIST_DIR)/rtl.inputs: SETTINGS = $(shell $(SIM) --version) seed $(SEED)

$(MBIST_DIR)/netlist.inputs: $(MBIST_QUAD_NETLIST) $(MBIST_TOP_NETLIST) $(CELL_MODELS) $(ICG_MODELS)
$(MBIST_DIR)/netlist.inputs: INPUTS = $(MBIST_QUAD_NETLIST) $(MBIST_TOP_NETLIST) $(SCAN_MODELS) $(MBIST_BENCH) tools/checks.mk
$(MBIST_DIR)/netlist.inputs: SETTINGS = $(shell $(SIM) --version) seed $(SEED)

# setup slack at the macro pins in func and mbist, slow corner
MEMORY_MODES = func mbist
MEMORY_QUAD_DB ?= $(BUILD)/lpbk_quad/place.odb
MEMORY_TOP_DB ?= $(BUILD)/lpbk_top/place.odb
MEMORY_PARTITION_LIB ?= $(PARTITION_SLOW_LIB)
memory_paths = DATABASE=$1 SDC_FILE=$2 MACRO=$3 $(if $4,SPEF=$4) $(PNR) scripts/memory_paths.tcl

check-memory-paths: check-memory-paths-quad check-memory-paths-top

check-memory-paths-quad: $(MEMORY_QUAD_DB)
	mkdir -p $(CHECKS)
	for mode in $(MEMORY_MODES); do \
	  $(call memory_paths,$<,constraints/$(SDC_GRADE)lpbk_quad_$$mode.sdc,fakeram_256x64,$(MEMORY_QUAD_SPEF)) \
	    2>&1 | tee $(CHECKS)/memory_paths_quad_$$mode.log || exit 1; \
	done

check-memory-paths-top: $(MEMORY_TOP_DB) $(MEMORY_PARTITION_LIB)
	mkdir -p $(CHECKS)
	for mode in $(MEMORY_MODES); do \
	  PARTITION_LIBS=$(MEMORY_PARTITION_LIB) \
	    $(call memory_paths,$<,constraints/$(SDC_GRADE)lpbk_top_$$mode.sdc,fakeram7_256x256,$(MEMORY_TOP_SPEF)) \
	    2>&1 | tee $(CHECKS)/memory_paths_top_$$mode.log || exit 1; \
	done

check-memory-paths-bad: $(MEMORY_QUAD_DB)
	mkdir -p $(CHECKS)
	! $(call memory_paths,$<,tests/cases/lpbk_quad_func_tight.sdc,fakeram_256x64,) > $(CHECKS)/memory_paths_bad.log 2>&1
	grep -q 'macro pins below the margin' $(CHECKS)/memory_paths_bad.log
	@echo "macro paths under a tight clock refused as expected"

# flat timing of both levels, every mode at every corner
FLAT_MODES = func mbist shift capture
FLAT_CORNERS = SS TT FF
FLAT_DIR ?= $(CHECKS)/flat
# the routed netlists with the sign-off runs' extraction of each corner
FLAT_QUAD_NETLIST ?= $(CHECKS)/lpbk_quad_routed.v
FLAT_TOP_NETLIST ?= $(CHECKS)/lpbk_top_routed.v
FLAT_QUAD_SPEF_SS ?= $(BUILD)/signoff/lpbk_quad/parasitics/SS.spef
FLAT_QUAD_SPEF_TT ?= $(BUILD)/signoff/lpbk_quad/parasitics/TT.spef
FLAT_QUAD_SPEF_FF ?= $(BUILD)/signoff/lpbk_quad/parasitics/FF.spef
FLAT_TOP_SPEF_SS ?= $(BUILD)/signoff/lpbk_top/parasitics/SS.spef
FLAT_TOP_SPEF_TT ?= $(BUILD)/signoff/lpbk_top/parasitics/TT.spef
FLAT_TOP_SPEF_FF ?= $(BUILD)/signoff/lpbk_top/parasitics/FF.spef
# nets that an ECO added, whose paths must keep the hold margin of a level's own sign-off
FLAT_NEW_NETS ?=
# a top other than lpbk_top, with its copies of the partition, and constraints other than the top's own
FLAT_TOP_DESIGN ?=
FLAT_PARTITIONS ?=
FLAT_SDC ?=
flat_timing = $(FLAT_CLOCKS) $(call grade_sdc,lpbk_top,$1) $(if $(FLAT_SDC),SDC_FILE=$(FLAT_SDC)) \
    $(if $(FLAT_TOP_DESIGN),TOP_DESIGN=$(FLAT_TOP_DESIGN)) $(if $(FLAT_PARTITIONS),PARTITIONS='$(FLAT_PARTITIONS)') \
    MODE=$1 CORNER=$2 QUAD_NETLIST=$(FLAT_QUAD_NETLIST) \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) QUAD_SPEF=$(FLAT_QUAD_SPEF_$2) TOP_SPEF=$(FLAT_TOP_SPEF_$2) $(if $(FLAT_NEW_NETS),NEW_NETS='$(FLAT_NEW_NETS)' \
    HOLD_MARGIN_PS=$(HOLD_MARGIN_PS)) $(PNR) scripts/flat_timing.tcl

# One session a mode and corner. All runs are made before the verdict, so one report shows every miss.
define run_flat_timing
mkdir -p $(FLAT_DIR)
failed=0; \
for mode in $(FLAT_MODES); do \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_timing,$$mode,$(corner)) > $(FLAT_DIR)/$$mode.$(corner).log 2>&1 || failed=1; \
    grep -E '^(flat|FAIL)' $(FLAT_DIR)/$$mode.$(corner).log || { echo "no result in $(FLAT_DIR)/$$mode.$(corner).log"; failed=1; };) \
done; \
test $$failed = 0
endef

check-flat-timing: $(FLAT_QUAD_NETLIST) $(FLAT_TOP_NETLIST)
	$(run_flat_timing)

# before routing: the placed netlists with parasitics estimated from placement
check-flat-timing-placed: FLAT_DIR = $(CHECKS)/flat_placed
check-flat-timing-placed: FLAT_CLOCKS = IDEAL_CLOCKS=1
check-flat-timing-placed: FLAT_QUAD_NETLIST = $(CHECKS)/lpbk_quad_placed.v
check-flat-timing-placed: FLAT_TOP_NETLIST = $(CHECKS)/lpbk_top_placed.v
$(foreach corner,$(FLAT_CORNERS),$(eval check-flat-timing-placed: FLAT_QUAD_SPEF_$(corner) = $(CHECKS)/lpbk_quad_placed.spef))
$(foreach corner,$(FLAT_CORNERS),$(eval check-flat-timing-placed: FLAT_TOP_SPEF_$(corner) = $(CHECKS)/lpbk_top_placed.spef))
check-flat-timing-placed: $(CHECKS)/lpbk_quad_placed.v $(CHECKS)/lpbk_top_placed.v
	$(run_flat_timing)

check-flat-timing-bad: $(CHECKS)/lpbk_quad_placed.v $(CHECKS)/lpbk_top_placed.v
	! IDEAL_CLOCKS=1 SDC_FILE=tests/cases/lpbk_top_func_tight.sdc MODE=func CORNER=SS QUAD_NETLIST=$(CHECKS)/lpbk_quad_placed.v \
	    TOP_NETLIST=$(CHECKS)/lpbk_top_placed.v QUAD_SPEF=$(CHECKS)/lpbk_quad_placed.spef \
	    TOP_SPEF=$(CHECKS)/lpbk_top_placed.spef $(PNR) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_bad.log 2>&1
	grep -q '^FAIL flat timing of func at SS' $(CHECKS)/flat_timing_bad.log
	@echo "flat timing under a tight clock refused as expected"

# hold uncertainty at the ECO 1 top's new flop, on its sign-off run's FF extraction
eco1-check-flat-timing-bad: $(QUAD_ROUTED) $(ECO1_NETLIST)
	mkdir -p $(ECO1_CHECKS)
	! SDC_FILE=tests/cases/lpbk_top_func_eco1_hold.sdc MODE=func CORNER=FF QUAD_NETLIST=$(QUAD_ROUTED) TOP_NETLIST=$(ECO1_NETLIST) \
	    QUAD_SPEF=$(FLAT_QUAD_SPEF_FF) TOP_SPEF=$(ECO1_SIGNOFF)/parasitics/FF.spef NEW_NETS='eco1_*' \
	    HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) $(PNR) scripts/flat_timing.tcl > $(ECO1_CHECKS)/flat_timing_bad.log 2>&1
	grep -q '^FAIL hold slack of the new paths .* in func at FF' $(ECO1_CHECKS)/flat_timing_bad.log
	@echo "new paths below the hold margin refused as expected"

# errors run of the testbench for the record latency check
# The run's own verdict is left to the testbench targets. The check reads the ages of any finished run
# and fails on a log without a verdict line.
$(CHECKS)/errors.log: $(BUILD)/sim.inputs
	mkdir -p $(@D)
	$(SIM) sim $(RTL) $(BENCH) --top lpbk_tb --seed $(SEED) +test=errors > $@.new 2>&1 || true
	mv $@.new $@

# the same run of the patched bench on the patched RTL, for the ECO 1 top
$(ECO1_CHECKS)/sim_errors.log: $(BUILD)/lpbk_top_eco1/sim.inputs
	mkdir -p $(@D)
	$(SIM) sim $(ECO1_RTL) $(ECO1_BENCH) --top lpbk_tb --seed $(SEED) +test=errors > $@.new 2>&1 || true
	mv $@.new $@

# proofs that the surviving mutants change no port of the top
MUTANTS = $(BUILD)/mutants

check-mutant-proofs:
	$(PYTHON) tools/mutants/prove.py $(MUTANTS)

check-mutant-proofs-bad:
	rm -rf $(MUTANTS)/bad
	! $(PYTHON) tools/mutants/prove.py $(MUTANTS)/bad --mutant 93=tests/cases/mutant_read_landing.json --only cmp_93
	grep -q '^FAIL  cmp_93 .*failed assertion' $(MUTANTS)/bad/proofs.txt
	@echo "a mutant that the testbench catches refused as expected"

# Equivalence of each survivor with the RTL at the pins of a level, sequentially from a 16-cycle
# reset. The runs are a record: a difference (exit 1) or no answer (exit 2) is written to
# equiv.txt, and only a run that cannot start fails the target.
MUTANT_EQUIV = 6:lpbk_quad 92:lpbk_quad 93q:lpbk_quad 93:lpbk_top 6:lpbk_top 92:lpbk_top
MUTANT_EQUIV_WALL = 1800

mutant-equiv:
	$(PYTHON) tools/mutants/prove.py $(MUTANTS) --copies
	rm -f $(MUTANTS)/equiv.txt
	for item in $(MUTANT_EQUIV); do \
	  number=$${item%%:*}; top=$${item##*:}; dir=$(MUTANTS)/equiv/$$number-$$top; \
	  rtl="$$(ls $(MUTANTS)/$$number/rtl/*_pkg.sv) $$(ls $(MUTANTS)/$$number/rtl/*.sv | grep -v _pkg.sv)"; \
	  rm -rf $$dir && mkdir -p $$dir/in/synth || exit 1; \
	  $(SYNTH) ref --top $$top $(addprefix --lib ,$(LIBERTY) $(MACRO_LIBERTY)) --findings $$dir/in/gold.findings \
	    -o $$dir/in/gold.v $(RTL) > $$dir/ref.log 2>&1 || exit 1; \
	  SYNTH_TOP=$$top SYNTH_OUT=$$dir/in/synth SYNTH_RTL="$$rtl" SYNTH_SDC=constraints/$${top}_func.sdc \
	    SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_LIBERTY="$(LIBERTY) $(MACRO_LIBERTY)" SYNTH_BLACKBOXES= \
	    SYNTH_PARAMETERS= SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl > $$dir/synth.log 2>&1 || exit 1; \
	  { sed "s/TOP/$$top/" tools/eqcheck/mutant.yaml; \
	    echo "input_paths:"; echo "  - ['in/gold.v', 'in/gold.v.boxes']"; echo "  - ['in/synth/$$top.v', 'in/gold.v.boxes']"; \
	    if [ $$top = lpbk_top ]; then \
	      echo "reset: {core_rst_n: 0, ring_rst_n: 0}"; echo "clock: ['core_clk', 'ring_clk']"; echo "control_rule: off"; \
	    else \
	      echo "reset: {rst_n: 0}"; echo "clock: ['core_clk']"; \
	    fi; \
	    echo "hints: ['in/synth/stages']"; \
	    echo "liberty_files: $(call yaml_list,$(LIBERTY) $(MACRO_LIBERTY))"; \
	    echo "threads: $(THREADS)"; echo "budget_wall_s: $(MUTANT_EQUIV_WALL)"; } > $$dir/job.yaml; \
	  (cd -P $$dir && $(EQUIV) --config job.yaml > run.log 2>&1); status=$$?; \
	  echo "$$number $$top exit $$status: $$(grep -h 'Verdict' $$dir/run.log | tail -1 | sed 's/.*Verdict: //')" \
	    | tee -a $(MUTANTS)/equiv.txt; \
	  test $$status -le 2 || exit 1; \
	done

# own checks on the speed grade that run the simulator or the equivalence checker
.PHONY: g11-check-reset-x g11-check-reset-x-netlist g11-check-reset-x-netlist-bad g11-equiv g11-equiv-quad g11-equiv-top

# errors run of the patched bench at the grade's period, for the record latency check
$(G11_CHECKS)/sim_errors.log: $(G11_CHECKS)/sim.inputs
	$(SIM) sim --threads 2 --build-threads 1 $(ECO1_RTL) $(ECO1_BENCH) --top lpbk_tb --seed $(SEED) +test=errors \
	    +period_ns=$(G11_PERIOD_NS) > $@.new 2>&1 || true
	mv $@.new $@

$(G11_CHECKS)/sim.inputs: $(BUILD)/lpbk_top_eco1/src/patched
$(G11_CHECKS)/sim.inputs: INPUTS = $(ECO1_RTL) $(ECO1_BENCH) tools/checks.mk
$(G11_CHECKS)/sim.inputs: SETTINGS = $(shell $(SIM) --version) seed $(SEED) period $(G11_PERIOD_NS) ns

# four-state reset of the grade's top RTL, which is the patched RTL of the ECO 1 top
g11-check-reset-x: $(BUILD)/lpbk_top_eco1/src/patched
	mkdir -p $(G11_CHECKS)
	rm -f $(G11_CHECKS)/reset_x.vcd
	$(call reset_x_eco1,$(ECO1_RTL),$(G11_CHECKS)/reset_x.vcd) > $(G11_CHECKS)/reset_x.log 2>&1
	grep -q '^RESET X PASS' $(G11_CHECKS)/reset_x.log
	$(call reset_x_known,$(G11_CHECKS)/reset_x.vcd,reset_x_tb.dut.u_regs.dropped=0)

# The grade's routed netlists under the patched bench, which reads STATUS over the ring at the end. As on
# the ECO 1 top, the bench's verdict is not taken because of scan_out, and the other outputs are read
# from the dump. The flag is a synthesized register in the grade, without a net name of its own, so it
# is judged by the STATUS answer: the bench prints a line for an unknown answer or for dropped set.
g11_reset_x_netlist = $(SIM) sim --threads 2 --build-threads 1 -nospecify $(SCAN_MODELS) $(G11_QUAD_NETLIST) $1 \
    $(BUILD)/lpbk_top_eco1/src/tests/reset_x_tb.sv --top reset_x_tb --seed $(SEED) -vcd $2 > $3 2>&1 || true; \
    grep -Eq '^RESET X (PASS|FAIL: [0-9]+ samples)' $3
g11_status_read = if grep 'STATUS read' $1; then echo "FAIL STATUS read after reset unknown or with dropped set in $1"; \
    exit 1; fi

g11-check-reset-x-netlist: $(G11_QUAD_NETLIST) $(G11_TOP_NETLIST) $(CELL_MODELS) $(ICG_MODELS) $(BUILD)/lpbk_top_eco1/src/patched
	mkdir -p $(G11_CHECKS)
	rm -f $(G11_CHECKS)/reset_x_netlist.vcd
	$(call g11_reset_x_netlist,$(G11_TOP_NETLIST),$(G11_CHECKS)/reset_x_netlist.vcd,$(G11_CHECKS)/reset_x_netlist.log)
	$(call reset_x_known,$(G11_CHECKS)/reset_x_netlist.vcd,$(RESET_X_NETLIST_KNOWN))
	$(call g11_status_read,$(G11_CHECKS)/reset_x_netlist.log)
	@echo "STATUS read after reset known, with dropped low"

# the flag's register with its data input left open, so that it never resets
g11-check-reset-x-netlist-bad: $(G11_QUAD_NETLIST) $(G11_TOP_NETLIST) $(CELL_MODELS) $(ICG_MODELS) $(BUILD)/lpbk_top_eco1/src/patched
	mkdir -p $(G11_CHECKS)/reset_x_bad
	sed -f tests/cases/g11_dropped_open.sed $(G11_TOP_NETLIST) > $(G11_CHECKS)/reset_x_bad/lpbk_top.v
	! cmp -s $(G11_TOP_NETLIST) $(G11_CHECKS)/reset_x_bad/lpbk_top.v
	rm -f $(G11_CHECKS)/reset_x_bad/reset_x.vcd
	$(call g11_reset_x_netlist,$(G11_CHECKS)/reset_x_bad/lpbk_top.v,$(G11_CHECKS)/reset_x_bad/reset_x.vcd,$(G11_CHECKS)/reset_x_bad/reset_x.log)
	! ( $(call g11_status_read,$(G11_CHECKS)/reset_x_bad/reset_x.log) ) > $(G11_CHECKS)/reset_x_bad/check.log 2>&1
	grep -q 'unknown after reset .*STATUS read answer' $(G11_CHECKS)/reset_x_bad/check.log
	grep -q '^FAIL STATUS read after reset unknown' $(G11_CHECKS)/reset_x_bad/check.log
	@echo "flag register without reset refused as expected"

# Equivalence of the grade's routed netlists, each in its level's folder as for the released levels. The
# partition runs the released partition's job with the grade's synthesis stages as hints, and the top
# runs the ECO 1 top's job against the patched RTL.
g11-equiv: g11-equiv-quad g11-equiv-top
g11-equiv-quad: $(G11_QUAD_BUILD)/equiv/passed
g11-equiv-top: $(G11_TOP_BUILD)/equiv/passed

$(G11_QUAD_BUILD)/equiv/passed: $(G11_CHECKS)/equiv_quad.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) ref --top lpbk_quad $(addprefix --lib ,$(LIBERTY) $(MACRO_LIBERTY)) --remove-port scan_out \
	    --findings $(@D)/findings.txt -o $(@D)/reference.v $(RTL) > $(@D)/reference.log 2>&1
	python3 scripts/netlist_without_port.py scan_out $(G11_QUAD_NETLIST) $(@D)/lpbk_quad.v
	{ cat tools/eqcheck/lpbk_quad.yaml; \
	  echo "hints: $(call yaml_list,$(EQUIV_HINTS))"; \
	  echo "liberty_files: $(call yaml_list,$(LIBERTY) $(MACRO_LIBERTY))"; \
	  echo "threads: $(EQUIV_THREADS)"; } > $(@D)/job.yaml
	cd -P $(G11_QUAD_BUILD) && time $(EQUIV) --config equiv/job.yaml 2>&1 | tee equiv/run.log
	touch $@

$(G11_CHECKS)/equiv_quad.inputs: $(G11_QUAD_NETLIST)
$(G11_CHECKS)/equiv_quad.inputs: INPUTS = $(G11_QUAD_NETLIST) $(G11_QUAD_BUILD)/synth/lpbk_quad.v $(RTL) tools/eqcheck/lpbk_quad.yaml \
    tools/checks.mk scripts/netlist_without_port.py $(LIBERTY) $(MACRO_LIBERTY)
$(G11_CHECKS)/equiv_quad.inputs: SETTINGS = $(shell $(SYNTH) --version) $(shell $(EQUIV) --version) $(EQUIV_HINTS)

$(G11_TOP_BUILD)/equiv/passed: $(G11_CHECKS)/equiv_top.inputs
	$(call eco1_equiv,$(@D),$(G11_TOP_NETLIST))
	cd -P $(G11_TOP_BUILD) && time $(EQUIV) --config equiv/job.yaml 2>&1 | tee equiv/run.log
	touch $@

$(G11_CHECKS)/equiv_top.inputs: $(G11_TOP_NETLIST) $(BUILD)/lpbk_top_eco1/src/patched
$(G11_CHECKS)/equiv_top.inputs: INPUTS = $(G11_TOP_NETLIST) $(ECO1_RTL) tools/eqcheck/lpbk_top_eco1.yaml tools/checks.mk \
    scripts/netlist_without_port.py $(LIBERTY) $(MACRO_LIBERTY)
$(G11_CHECKS)/equiv_top.inputs: SETTINGS = $(shell $(SYNTH) --version) $(shell $(EQUIV) --version) $(EQUIV_HINTS)

# own checks on the x8 derivative that run the simulator, the equivalence checker or the proofs
# The benches are the derivative's, from its patched copy of the sources.
.PHONY: x8-check-scan-shift x8-check-scan-shift-bad x8-scan-chain-lengths x8-check-reset-x x8-check-reset-x-bad \
    x8-check-reset-x-netlist x8-check-reset-x-netlist-bad x8-equiv x8-equiv-bad x8-check-mutant-proofs \
    x8-check-mutant-proofs-bad

X8_SRC_TESTS = $(X8_LAYOUT)/src/tests
X8_TB_MODELS = $(TB_MODELS:%=$(X8_LAYOUT)/src/%)

# scan shift through the 16 chains of the routed netlists, then the length of every chain
X8_SCAN_CHAINS = 16
X8_SCAN_CHAIN_LENGTHS = tests/cases/x8_scan_chain_lengths.txt

$(X8_CHECKS)/scan_shift.log: $(X8_CHECKS)/scan_shift.inputs
	$(SIM) sim --threads 2 --build-threads 1 -D SCAN_LEVEL=lpbk_top_x8 -D SCAN_CHAINS=$(X8_SCAN_CHAINS) -nospecify \
	    $(SCAN_MODELS) $(QUAD_ROUTED) $(X8_ROUTED) $(X8_SRC_TESTS)/scan_shift_tb.sv --top scan_shift_tb --seed $(SEED) \
	    > $@.new 2>&1
	mv $@.new $@

$(X8_CHECKS)/scan_shift.inputs: $(QUAD_ROUTED) $(X8_ROUTED) $(CELL_MODELS) $(ICG_MODELS) $(X8_PATCHED)
$(X8_CHECKS)/scan_shift.inputs: INPUTS = $(QUAD_ROUTED) $(X8_ROUTED) $(SCAN_MODELS) $(X8_SRC_TESTS)/scan_shift_tb.sv tools/checks.mk
$(X8_CHECKS)/scan_shift.inputs: SETTINGS = $(shell $(SIM) --version) seed $(SEED) chains $(X8_SCAN_CHAINS)

x8-check-scan-shift: $(X8_CHECKS)/scan_shift.log
	grep '^chain [0-9]*: ' $<
	grep -q '^SCAN SHIFT PASS: $(X8_SCAN_CHAINS) chains$$' $<
	$(call same_chain_lengths,$(X8_SCAN_CHAIN_LENGTHS),$<,$(X8_SCAN_CHAINS))

# the last chain one flop longer than committed
x8-check-scan-shift-bad: $(X8_CHECKS)/scan_shift.log
	sed -f tests/cases/x8_scan_chain_longer.sed $< > $(X8_CHECKS)/scan_chain_longer.log
	! cmp -s $< $(X8_CHECKS)/scan_chain_longer.log
	! ( $(call same_chain_lengths,$(X8_SCAN_CHAIN_LENGTHS),$(X8_CHECKS)/scan_chain_longer.log,$(X8_SCAN_CHAINS)) ) \
	    > $(X8_CHECKS)/scan_chain_longer_check.log 2>&1
	grep -q '^FAIL chain lengths in .*scan_chain_longer.log differ' $(X8_CHECKS)/scan_chain_longer_check.log
	@echo "longer chain refused as expected"

# the committed lengths, rewritten from the scan shift of the derivative's routed netlists
x8-scan-chain-lengths: $(X8_CHECKS)/scan_shift.log
	grep -q '^SCAN SHIFT PASS: $(X8_SCAN_CHAINS) chains$$' $<
	{ echo "# Scan chain lengths of the x8 derivative, lpbk_top_x8 on two lpbk_quad, from the scan shift of their"; \
	  echo "# routed netlists, written by make x8-scan-chain-lengths."; \
	  $(call chain_lengths,$<); } > $(X8_SCAN_CHAIN_LENGTHS).new
	test $$($(call chain_lengths,$(X8_SCAN_CHAIN_LENGTHS).new) | wc -l) -eq $(X8_SCAN_CHAINS)
	mv $(X8_SCAN_CHAIN_LENGTHS).new $(X8_SCAN_CHAIN_LENGTHS)

# four-state reset of the derivative's RTL, with STATUS.dropped read from the dump as on the ECO 1 top
reset_x_x8 = $(SIM) sim --threads 2 --build-threads 1 $1 $(X8_TB_MODELS) $(X8_SRC_TESTS)/reset_x_tb.sv --top reset_x_tb \
    --seed $(SEED) -vcd $2

x8-check-reset-x: $(X8_PATCHED)
	mkdir -p $(X8_CHECKS)
	rm -f $(X8_CHECKS)/reset_x.vcd
	$(call reset_x_x8,$(X8_RTL),$(X8_CHECKS)/reset_x.vcd) > $(X8_CHECKS)/reset_x.log 2>&1
	grep -q '^RESET X PASS' $(X8_CHECKS)/reset_x.log
	$(call reset_x_known,$(X8_CHECKS)/reset_x.vcd,reset_x_tb.dut.u_regs.dropped=0)

# the derivative's RTL with the flag's reset taken out
x8-check-reset-x-bad: $(X8_PATCHED)
	rm -rf $(X8_CHECKS)/reset_x_bad
	mkdir -p $(X8_CHECKS)/reset_x_bad
	cp $(X8_RTL) $(X8_CHECKS)/reset_x_bad
	sed -i -f tests/cases/dropped_no_reset.sed $(X8_CHECKS)/reset_x_bad/lpbk_regs.sv
	! cmp -s $(X8_LAYOUT)/src/rtl/lpbk_regs.sv $(X8_CHECKS)/reset_x_bad/lpbk_regs.sv
	$(call reset_x_x8,$(addprefix $(X8_CHECKS)/reset_x_bad/,$(notdir $(X8_RTL))),$(X8_CHECKS)/reset_x_bad.vcd) \
	    > $(X8_CHECKS)/reset_x_bad.log 2>&1 || true
	grep -Eq '^RESET X (PASS|FAIL: [0-9]+ samples)' $(X8_CHECKS)/reset_x_bad.log
	! $(call reset_x_known,$(X8_CHECKS)/reset_x_bad.vcd,reset_x_tb.dut.u_regs.dropped=0) > $(X8_CHECKS)/reset_x_bad_check.log 2>&1
	grep -q '^FAIL reset_x_tb.dut.u_regs.dropped unknown after reset' $(X8_CHECKS)/reset_x_bad_check.log
	@echo "flag without reset refused as expected"

# The routed netlists, judged as the grade's are: every sampled output but scan_out from the dump, and
# the flag, a synthesized register without a net name of its own, by the STATUS answer.
RESET_X_X8_KNOWN = $(addprefix reset_x_tb.,ring_out mbist_done pipe_tx_data_valid pipe_tx_start_block pipe_tx_sync_header) \
    $(foreach quad,0 1,$(addprefix reset_x_tb.dut.u_quad$(quad).,rec_valid rec_age rec_drop_count reg_rsp_valid mbist_done))
x8_reset_x_netlist = $(SIM) sim --threads 2 --build-threads 1 -nospecify $(SCAN_MODELS) $(QUAD_ROUTED) $1 \
    $(X8_SRC_TESTS)/reset_x_tb.sv --top reset_x_tb --seed $(SEED) -vcd $2 > $3 2>&1 || true; \
    grep -Eq '^RESET X (PASS|FAIL: [0-9]+ samples)' $3

x8-check-reset-x-netlist: $(QUAD_ROUTED) $(X8_ROUTED) $(CELL_MODELS) $(ICG_MODELS) $(X8_PATCHED)
	mkdir -p $(X8_CHECKS)
	rm -f $(X8_CHECKS)/reset_x_netlist.vcd
	$(call x8_reset_x_netlist,$(X8_ROUTED),$(X8_CHECKS)/reset_x_netlist.vcd,$(X8_CHECKS)/reset_x_netlist.log)
	$(call reset_x_known,$(X8_CHECKS)/reset_x_netlist.vcd,$(RESET_X_X8_KNOWN))
	$(call g11_status_read,$(X8_CHECKS)/reset_x_netlist.log)
	@echo "STATUS read after reset known, with dropped low"

# the flag's register with its data input left open, so that it never resets
x8-check-reset-x-netlist-bad: $(QUAD_ROUTED) $(X8_ROUTED) $(CELL_MODELS) $(ICG_MODELS) $(X8_PATCHED)
	mkdir -p $(X8_CHECKS)/reset_x_netlist_bad
	sed -f tests/cases/x8_dropped_open.sed $(X8_ROUTED) > $(X8_CHECKS)/reset_x_netlist_bad/lpbk_top_x8.v
	! cmp -s $(X8_ROUTED) $(X8_CHECKS)/reset_x_netlist_bad/lpbk_top_x8.v
	rm -f $(X8_CHECKS)/reset_x_netlist_bad/reset_x.vcd
	$(call x8_reset_x_netlist,$(X8_CHECKS)/reset_x_netlist_bad/lpbk_top_x8.v,$(X8_CHECKS)/reset_x_netlist_bad/reset_x.vcd,$(X8_CHECKS)/reset_x_netlist_bad/reset_x.log)
	! ( $(call g11_status_read,$(X8_CHECKS)/reset_x_netlist_bad/reset_x.log) ) > $(X8_CHECKS)/reset_x_netlist_bad/check.log 2>&1
	grep -q '^FAIL STATUS read after reset unknown' $(X8_CHECKS)/reset_x_netlist_bad/check.log
	@echo "flag register without reset refused as expected"

# errors run of the derivative's bench on its RTL, for the record latency check
$(X8_CHECKS)/sim_errors.log: $(X8_CHECKS)/sim.inputs
	$(SIM) sim --threads 2 --build-threads 1 $(X8_RTL) $(X8_BENCH) --top lpbk_tb --seed $(SEED) +test=errors > $@.new 2>&1 || true
	mv $@.new $@

$(X8_CHECKS)/sim.inputs: $(X8_PATCHED)
$(X8_CHECKS)/sim.inputs: INPUTS = $(X8_RTL) $(X8_BENCH) tools/checks.mk
$(X8_CHECKS)/sim.inputs: SETTINGS = $(shell $(SIM) --version) seed $(SEED)

# Equivalence of the derivative's routed netlist with its RTL, as for the ECO 1 top: the partitions and
# macros are compared at their pins, both clocks are listed, and scan_en and test_mode are held at 0. The
# derivative's synthesis stages are given as hints, since without them a run at two threads ended after
# 384 s without an answer (no relation found between the registers).
X8_EQUIV_HINTS = synth/stages

define x8_equiv
rm -rf $1
mkdir -p $1
$(SYNTH) ref --top lpbk_top_x8 $(addprefix --lib ,$(LIBERTY) $(MACRO_LIBERTY)) --blackbox lpbk_quad --remove-port scan_out \
    --findings $1/findings.txt -o $1/reference.v $(X8_RTL) > $1/reference.log 2>&1
python3 scripts/netlist_without_port.py scan_out $2 $1/lpbk_top_x8.v
{ cat tools/eqcheck/lpbk_top_x8.yaml; \
  echo "input_paths:"; \
  echo "  - ['$(notdir $1)/reference.v', '$(notdir $1)/reference.v.boxes']"; \
  echo "  - ['$(notdir $1)/lpbk_top_x8.v', '$(notdir $1)/reference.v.boxes']"; \
  echo "report_json: $(notdir $1)/report.json"; \
  echo "log_file: $(notdir $1)/eqcheck.log"; \
  echo "hints: $(call yaml_list,$(X8_EQUIV_HINTS))"; \
  echo "liberty_files: $(call yaml_list,$(LIBERTY) $(MACRO_LIBERTY))"; \
  echo "threads: $(EQUIV_THREADS)"; } > $1/job.yaml
endef

x8-equiv: $(X8_LAYOUT)/equiv/passed

$(X8_LAYOUT)/equiv/passed: $(X8_CHECKS)/equiv.inputs
	$(call x8_equiv,$(@D),$(X8_ROUTED))
	cd -P $(X8_LAYOUT) && time $(EQUIV) --config equiv/job.yaml 2>&1 | tee equiv/run.log
	touch $@

$(X8_CHECKS)/equiv.inputs: $(X8_ROUTED) $(X8_PATCHED) $(X8_LAYOUT)/synth/lpbk_top_x8.v
$(X8_CHECKS)/equiv.inputs: INPUTS = $(X8_ROUTED) $(X8_RTL) $(X8_LAYOUT)/synth/lpbk_top_x8.v tools/eqcheck/lpbk_top_x8.yaml \
    tools/checks.mk scripts/netlist_without_port.py $(LIBERTY) $(MACRO_LIBERTY)
$(X8_CHECKS)/equiv.inputs: SETTINGS = $(shell $(SYNTH) --version) $(shell $(EQUIV) --version) $(X8_EQUIV_HINTS)

# The derivative's netlist with bit 0 of the ring answer register tied low must differ at ring_out, and
# must not end without an answer.
x8-equiv-bad: $(X8_ROUTED) $(X8_PATCHED) $(X8_LAYOUT)/synth/lpbk_top_x8.v
	mkdir -p $(X8_CHECKS)
	sed -f tests/cases/x8_equiv_changed.sed $(X8_ROUTED) > $(X8_CHECKS)/equiv_changed.v
	! cmp -s $(X8_ROUTED) $(X8_CHECKS)/equiv_changed.v
	$(call x8_equiv,$(X8_LAYOUT)/equiv_bad,$(X8_CHECKS)/equiv_changed.v)
	cd -P $(X8_LAYOUT) && { $(EQUIV) --config equiv_bad/job.yaml > equiv_bad/run.log 2>&1; test $$? -eq 1; }
	grep -q 'Found difference for PO: ring_out' $(X8_LAYOUT)/equiv_bad/run.log
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(X8_LAYOUT)/equiv_bad/run.log
	@echo "answer bit tied low refused as expected"

# proofs that the derivative's survivors change no port of its top, on its patched RTL
X8_MUTANTS = $(X8_LAYOUT)/mutants
x8_prove = $(PYTHON) tools/mutants/prove.py $1 --design lpbk_top_x8 --rtl $(X8_LAYOUT)/src/rtl

x8-check-mutant-proofs: $(X8_PATCHED)
	$(call x8_prove,$(X8_MUTANTS))

# The receive lemma with the line's other operand stuck at 1 must fail at its own depth, and at depth 3
# the base case must reach the difference from zeros, so that the refusal is not only an undecided step.
x8-check-mutant-proofs-bad: $(X8_PATCHED)
	rm -rf $(X8_MUTANTS)/bad $(X8_MUTANTS)/bad_depth3
	! $(call x8_prove,$(X8_MUTANTS)/bad) --mutant 112=tests/cases/x8_mutant_start_stuck.json --only x8_rx_cmp_112
	grep -q '^FAIL  x8_rx_cmp_112 .*failed assertion' $(X8_MUTANTS)/bad/proofs.txt
	! $(call x8_prove,$(X8_MUTANTS)/bad_depth3) --mutant 112=tests/cases/x8_mutant_start_stuck.json --only x8_rx_cmp_112 \
	    --depth 3
	grep -q '^FAIL  x8_rx_cmp_112 .*DONE (FAIL, .*failed assertion .* step [0-9]*$$' $(X8_MUTANTS)/bad_depth3/proofs.txt
	@echo "receive lemma with the block start taken on every word refused as expected"
