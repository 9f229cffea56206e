# the project's own checks of targets that sign-off does not measure
CHECKS = $(BUILD)/checks
PYTHON = python3

.PHONY: check-slvt check-slvt-bad check-scan-chains check-scan-chains-quad check-scan-chains-top \
    check-scan-chains-bad check-record-latency check-record-latency-bad check-ir-sum check-ir-sum-bad \
    check-hold-margin check-hold-margin-bad

# SLVT share, synthesized netlists until the final ones are named
SLVT_QUAD_NETLIST ?= $(BUILD)/lpbk_quad/synth/lpbk_quad.v
SLVT_TOP_NETLIST ?= $(BUILD)/lpbk_top/synth/lpbk_top.v

# copies of the partition that the top must hold, if given
SLVT_COPIES ?=

check-slvt: $(SLVT_QUAD_NETLIST) $(SLVT_TOP_NETLIST)
	$(PYTHON) scripts/check_slvt.py --partition $(SLVT_QUAD_NETLIST) --top $(SLVT_TOP_NETLIST)$(if $(SLVT_COPIES), --copies $(SLVT_COPIES))

check-slvt-bad:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/check_slvt.py --partition tests/cases/slvt_heavy.v > $(CHECKS)/slvt_bad.log 2>&1
	grep -q '^FAIL SLVT share' $(CHECKS)/slvt_bad.log
	@echo "heavy SLVT netlist refused as expected"

# scan chains of the placed levels
check-scan-chains: check-scan-chains-quad check-scan-chains-top

# placed DEFs unless the routed ones are named, each with the database that writes it
SCAN_QUAD_DEF ?= $(BUILD)/lpbk_quad/placed.def
SCAN_TOP_DEF ?= $(BUILD)/lpbk_top/placed.def
SCAN_QUAD_DB ?= $(BUILD)/lpbk_quad/place.odb
SCAN_TOP_DB ?= $(BUILD)/lpbk_top/place.odb
# the top's own chains, and those through the partitions, by port number
SCAN_TOP_CHAINS ?= 24-27
SCAN_TOP_THROUGH ?= 0-23

# Spare flops of the ECO stage stay off the chains.
SPARE_PREFIX = eco_spare_

check-scan-chains-quad: $(SCAN_QUAD_DB)
	$(PYTHON) scripts/check_scan_chains.py --def $(SCAN_QUAD_DEF) --chains 0-5 --edge right --spare-prefix $(SPARE_PREFIX)

check-scan-chains-top: $(SCAN_TOP_DB)
	$(PYTHON) scripts/check_scan_chains.py --def $(SCAN_TOP_DEF) --chains $(SCAN_TOP_CHAINS) --through $(SCAN_TOP_THROUGH) --edge top \
	    --spare-prefix $(SPARE_PREFIX)

# The second bad case adds a spare flop and a loose one to the placed partition, and only the loose
# one must be refused.
check-scan-chains-bad: $(BUILD)/lpbk_quad/place.odb
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/check_scan_chains.py --def tests/cases/scan_short_chain.def --chains 0-5 --edge right \
	    > $(CHECKS)/scan_chains_bad.log 2>&1
	grep -q '^FAIL chain lengths differ' $(CHECKS)/scan_chains_bad.log
	@echo "short scan chain refused as expected"
	sed -f tests/cases/scan_loose_flop.sed $(BUILD)/lpbk_quad/placed.def > $(CHECKS)/scan_loose_flop.def
	! $(PYTHON) scripts/check_scan_chains.py --def $(CHECKS)/scan_loose_flop.def --chains 0-5 --edge right \
	    --spare-prefix $(SPARE_PREFIX) > $(CHECKS)/scan_loose_flop.log 2>&1
	grep -q '^spare flops off the chains: 1$$' $(CHECKS)/scan_loose_flop.log
	grep -q '^FAIL 1 scan flops on no chain, such as u_lane0.loose_flop$$' $(CHECKS)/scan_loose_flop.log
	@echo "loose scan flop refused as expected"

# record age at the log write, from the errors run of the testbench
RECORD_LOG ?= $(CHECKS)/errors.log

check-record-latency: $(RECORD_LOG)
	$(PYTHON) scripts/check_record_latency.py $(RECORD_LOG)

check-record-latency-bad:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/check_record_latency.py tests/cases/record_age_13.log > $(CHECKS)/record_latency_bad.log 2>&1
	grep -q 'age 13' $(CHECKS)/record_latency_bad.log
	@echo "record of age 13 refused as expected"

# static drop of both levels together
IR_QUAD_REPORT ?= $(BUILD)/signoff/lpbk_quad/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/lpbk_top/report.json

# The top's drop is read over its own instances and at the landings of its stacks on the partitions'
# strap pins, because the sign-off run draws each partition's whole current at one point of each strap.
IR_TOP_VOLTAGES ?= $(BUILD)/signoff/lpbk_top/ir
IR_TOP_DEF ?= $(BUILD)/signoff/lpbk_top/layout/final.def
IR_PARTITION_LEF ?= $(PARTITION_LEF)

check-ir-sum:
	$(PYTHON) scripts/check_ir_sum.py --partition $(IR_QUAD_REPORT) --top $(IR_TOP_REPORT) \
	    --top-voltages $(IR_TOP_VOLTAGES) --exclude u_quad --top-def $(IR_TOP_DEF) --partition-lef $(IR_PARTITION_LEF)

check-ir-sum-bad:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/check_ir_sum.py --partition tests/cases/ir_partition_report.json \
	    --top tests/cases/ir_top_high_report.json > $(CHECKS)/ir_sum_bad.log 2>&1
	grep -q '^FAIL static drop' $(CHECKS)/ir_sum_bad.log
	! $(PYTHON) scripts/check_ir_sum.py --partition tests/cases/ir_partition_report.json \
	    --top tests/cases/ir_partition_report.json --top-voltages tests/cases/ir_top_voltages_low --exclude u_quad \
	    > $(CHECKS)/ir_own_bad.log 2>&1
	grep -q "^FAIL static drop of the top's own instances on VDD: 3.00%" $(CHECKS)/ir_own_bad.log
	! $(PYTHON) scripts/check_ir_sum.py --partition tests/cases/ir_partition_report.json \
	    --top tests/cases/ir_partition_report.json --top-voltages tests/cases/ir_landing_high --exclude u_quad \
	    --top-def tests/cases/ir_landing_high/top.def --partition-lef tests/cases/ir_landing_high/partition.lef \
	    > $(CHECKS)/ir_landing_bad.log 2>&1
	grep -q "^FAIL static drop of the top's grid at the landings of u_quad0 on VDD: 3.30%" $(CHECKS)/ir_landing_bad.log
	@echo "high static drop refused as expected"

# Hold margin that each level keeps in its own sign-off for the difference between its own timing and
# flat timing (specification, section Hold margin).
HOLD_MARGIN_PS = 5
HOLD_QUAD_REPORT ?= $(BUILD)/signoff/lpbk_quad/report.json
HOLD_TOP_REPORT ?= $(BUILD)/signoff/lpbk_top/report.json

check-hold-margin:
	$(PYTHON) scripts/check_hold_margin.py --report $(HOLD_QUAD_REPORT) --margin-ps $(HOLD_MARGIN_PS)
	$(PYTHON) scripts/check_hold_margin.py --report $(HOLD_TOP_REPORT) --margin-ps $(HOLD_MARGIN_PS)

check-hold-margin-bad:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/check_hold_margin.py --report tests/cases/hold_thin_report.json --margin-ps $(HOLD_MARGIN_PS) \
	    > $(CHECKS)/hold_margin_bad.log 2>&1
	grep -q "^FAIL hold func     FF +3.1 ps" $(CHECKS)/hold_margin_bad.log
	@echo "thin hold margin refused as expected"

# memory BIST results of every macro, read over the register ring, in the RTL and the routed netlists
# expected files by their prefix, and the design's macro count where it is not the x16's 19
MBIST_DIR = $(CHECKS)/mbist
MBIST_CASES ?= mbist_
MBIST_MACROS ?=
mbist_results = $(PYTHON) scripts/check_mbist_results.py --expected tests/cases/$(MBIST_CASES)$2.expected$(if $(MBIST_MACROS), \
    --macros $(MBIST_MACROS)) $(MBIST_DIR)/$1_$2.log

.PHONY: check-mbist check-mbist-rtl check-mbist-netlist check-mbist-rtl-pass check-mbist-rtl-faults \
    check-mbist-netlist-pass check-mbist-netlist-faults check-mbist-bad

check-mbist: check-mbist-rtl check-mbist-netlist
check-mbist-rtl: check-mbist-rtl-pass check-mbist-rtl-faults
check-mbist-netlist: check-mbist-netlist-pass check-mbist-netlist-faults

check-mbist-rtl-pass: $(MBIST_DIR)/rtl_pass.log
	$(call mbist_results,rtl,pass)

check-mbist-rtl-faults: $(MBIST_DIR)/rtl_faults.log
	$(call mbist_results,rtl,faults)

check-mbist-netlist-pass: $(MBIST_DIR)/netlist_pass.log
	$(call mbist_results,netlist,pass)

check-mbist-netlist-faults: $(MBIST_DIR)/netlist_faults.log
	$(call mbist_results,netlist,faults)

check-mbist-bad: $(MBIST_DIR)/rtl_faults.log
	! $(PYTHON) scripts/check_mbist_results.py --expected tests/cases/mbist_faults_wrong_row.expected $< \
	    > $(MBIST_DIR)/wrong_row.log 2>&1
	grep -q '^FAIL ring_fault macro 11: read fail at row 173, expected fail at row 174$$' $(MBIST_DIR)/wrong_row.log
	sed -f tests/cases/mbist_result_dropped.sed $< > $(MBIST_DIR)/dropped.log
	! cmp -s $< $(MBIST_DIR)/dropped.log
	! $(PYTHON) scripts/check_mbist_results.py --expected tests/cases/mbist_faults.expected $(MBIST_DIR)/dropped.log \
	    > $(MBIST_DIR)/dropped_check.log 2>&1
	grep -q '^FAIL ring_fault macro 4: no result line$$' $(MBIST_DIR)/dropped_check.log
	@echo "wrong first failing row and missing result line refused as expected"
# worst path of each timing class, each level alone and flat, every mode
# The levels are timed in openroad, whose layout views give at_mean_arrival the macros to leave out of the
# mean clock arrival, as in sign-off. The flat design is timed in sta, which keeps the partitions' pins.
OPENROAD = openroad -no_splash -threads 2 -exit
STA = sta -no_splash -threads 2 -exit
CLASS_MODES = func mbist shift capture
CLASS_CORNERS = SS TT FF
CLASS_DIR ?= $(CHECKS)/timing_classes
CLASS_LEVELS ?= lpbk_quad lpbk_top
# a top other than lpbk_top, which then names its level in CLASS_LEVELS
CLASS_TOP_DESIGN ?=
# the partition's own summaries, where CLASS_LEVELS leaves it out
CLASS_PARTITION_DIR ?= $(CLASS_DIR)
CLASS_QUAD_NETLIST ?= $(CHECKS)/lpbk_quad_routed.v
CLASS_TOP_NETLIST ?= $(CHECKS)/lpbk_top_routed.v
CLASS_SIGNOFF ?= $(BUILD)/signoff
CLASS_RUN_lpbk_quad ?= $(CLASS_SIGNOFF)/lpbk_quad
CLASS_RUN_lpbk_top ?= $(CLASS_SIGNOFF)/lpbk_top
CLASS_QUAD_LEF ?= $(BUILD)/lpbk_quad/views/lpbk_quad.lef
CLASS_QUAD_LIB_SS ?= $(BUILD)/lpbk_quad/views/lpbk_quad_slow.lib
CLASS_QUAD_LIB_TT ?= $(BUILD)/lpbk_quad/views/lpbk_quad_typical.lib
CLASS_QUAD_LIB_FF ?= $(BUILD)/lpbk_quad/views/lpbk_quad_fast.lib

# Sign-off reads the clock gates' clock arcs without their condition, which OpenSTA takes to block the clock
# where ENA or SE is held at 1. The copies must differ from the kit's, or the condition has moved.
SEQ_LIBERTY_DIR = $(CHECKS)/liberty
SEQ_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach corner,$(CLASS_CORNERS),$(SEQ_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(SEQ_LIBERTY_DIR)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

# A speed grade's constraints are in a folder of its own (g11/ for constraints/g11/lpbk_top_func.sdc).
SDC_GRADE ?=
grade_sdc = $(if $(SDC_GRADE),SDC_FILE=constraints/$(SDC_GRADE)$1_$2.sdc)

timing_classes = SEQ_LIBERTY_DIR=$(SEQ_LIBERTY_DIR) LEVEL=$1 MODE=$2 CORNER=$3 OUT=$(CLASS_DIR)/$1.$2.$3 \
    $(if $(CLASS_TOP_DESIGN),TOP_DESIGN=$(CLASS_TOP_DESIGN)) \
    $(call grade_sdc,$(if $(filter flat,$1),lpbk_top,$1),$2) QUAD_NETLIST=$(CLASS_QUAD_NETLIST) TOP_NETLIST=$(CLASS_TOP_NETLIST) \
    QUAD_SPEF=$(CLASS_RUN_lpbk_quad)/parasitics/$3.spef TOP_SPEF=$(CLASS_RUN_$(or $(CLASS_TOP_DESIGN),lpbk_top))/parasitics/$3.spef \
    PARTITION_LEF=$(CLASS_QUAD_LEF) PARTITION_LIB=$(CLASS_QUAD_LIB_$3) SIGNOFF_REPORT=$(CLASS_RUN_$1)/report.json \
    $4 $(if $(filter flat,$1),$(STA),$(OPENROAD)) scripts/timing_classes.tcl

# One session a level, mode and corner, all before the verdict. The sessions of a mode run side by side,
# and each leaves a file of its exit status, since the shell's wait gives none.
define run_timing_classes
mkdir -p $(CLASS_DIR)
failed=0; \
for mode in $(CLASS_MODES); do \
  $(foreach level,$1,$(foreach corner,$(CLASS_CORNERS),rm -f $(CLASS_DIR)/$(level).$$mode.$(corner).status; \
    { $(call timing_classes,$(level),$$mode,$(corner)) > $(CLASS_DIR)/$(level).$$mode.$(corner).log 2>&1; \
      echo $$? > $(CLASS_DIR)/$(level).$$mode.$(corner).status; } & )) \
  wait; \
  $(foreach level,$1,$(foreach corner,$(CLASS_CORNERS),test "$$(cat $(CLASS_DIR)/$(level).$$mode.$(corner).status 2>/dev/null)" = 0 \
    || { echo "FAIL $(CLASS_DIR)/$(level).$$mode.$(corner).log ended with status $$(cat $(CLASS_DIR)/$(level).$$mode.$(corner).status 2>/dev/null || echo none)"; failed=1; }; \
    grep -E '^(FAIL|timing classes|lpbk_[a-z0-9_]+ [a-z]+ (SS|TT|FF) [a-z]+: )' $(CLASS_DIR)/$(level).$$mode.$(corner).log \
      || { echo "no result in $(CLASS_DIR)/$(level).$$mode.$(corner).log"; failed=1; };)) \
done; \
test $$failed = 0
endef

.PHONY: timing-classes timing-classes-bad flat-timing-classes flat-timing-classes-bad

class_top = $(if $(CLASS_TOP_DESIGN), --top $(CLASS_TOP_DESIGN))

timing-classes: $(SEQ_LIBERTY) $(CLASS_QUAD_NETLIST) $(CLASS_TOP_NETLIST)
	$(call run_timing_classes,$(CLASS_LEVELS))
	$(PYTHON) scripts/timing_classes_tables.py $(CLASS_DIR) --partition $(CLASS_PARTITION_DIR)$(class_top) > $(CLASS_DIR)/levels.rst

# flat beside each level alone, whose summaries timing-classes writes
flat-timing-classes: $(SEQ_LIBERTY) $(CLASS_QUAD_NETLIST) $(CLASS_TOP_NETLIST)
	$(call run_timing_classes,flat)
	$(PYTHON) scripts/timing_classes_tables.py --flat $(CLASS_DIR) --partition $(CLASS_PARTITION_DIR)$(class_top) > $(CLASS_DIR)/flat.rst
	$(PYTHON) scripts/timing_classes_tables.py --summary $(CLASS_DIR) --partition $(CLASS_PARTITION_DIR)$(class_top) \
	    > $(CLASS_DIR)/summary.rst

# a sign-off figure that the layout does not give, at SS and TT, and a class list that misses the worst path
timing-classes-bad: $(SEQ_LIBERTY)
	mkdir -p $(CLASS_DIR)/bad
	! $(call timing_classes,lpbk_quad,func,SS,SIGNOFF_REPORT=tests/cases/timing_classes_report.json \
	    OUT=$(CLASS_DIR)/bad/report) > $(CLASS_DIR)/bad/report.log 2>&1
	grep -q '^FAIL setup slack of lpbk_quad in func at SS differs from sign-off' $(CLASS_DIR)/bad/report.log
	! $(call timing_classes,lpbk_quad,func,TT,SIGNOFF_REPORT=tests/cases/timing_classes_report.json \
	    OUT=$(CLASS_DIR)/bad/report_typical) > $(CLASS_DIR)/bad/report_typical.log 2>&1
	grep -q '^FAIL setup slack of lpbk_quad in func at TT differs from sign-off' $(CLASS_DIR)/bad/report_typical.log
	! $(call timing_classes,lpbk_quad,func,SS,CLASSES="pipe_in pipe_out" OUT=$(CLASS_DIR)/bad/classes) \
	    > $(CLASS_DIR)/bad/classes.log 2>&1
	grep -q '^FAIL the worst setup path of lpbk_quad in func at SS .* lies outside every class' $(CLASS_DIR)/bad/classes.log
	@echo "foreign sign-off figure and missing classes refused as expected"

# a clock too tight for the flat design, and a summary row whose class is missing from the summaries that
# timing-classes and flat-timing-classes wrote
flat-timing-classes-bad: $(SEQ_LIBERTY)
	mkdir -p $(CLASS_DIR)/bad
	! $(call timing_classes,flat,func,SS,SDC_FILE=tests/cases/lpbk_top_func_tight.sdc OUT=$(CLASS_DIR)/bad/flat) \
	    > $(CLASS_DIR)/bad/flat.log 2>&1
	grep -q '^FAIL .* findings in flat func SS' $(CLASS_DIR)/bad/flat.log
	rm -rf $(CLASS_DIR)/bad/summaries
	mkdir -p $(CLASS_DIR)/bad/summaries
	cp $(CLASS_DIR)/*.summary $(CLASS_DIR)/bad/summaries/
	sed -f tests/cases/timing_classes_row_dropped.sed $(CLASS_DIR)/lpbk_top.func.TT.summary \
	    > $(CLASS_DIR)/bad/summaries/lpbk_top.func.TT.summary
	! cmp -s $(CLASS_DIR)/lpbk_top.func.TT.summary $(CLASS_DIR)/bad/summaries/lpbk_top.func.TT.summary
	! $(PYTHON) scripts/timing_classes_tables.py --summary $(CLASS_DIR)/bad/summaries > $(CLASS_DIR)/bad/summary.log 2>&1
	grep -q '^FAIL no lpbk_top figure of registers_to_partitions in func, hold at TT' $(CLASS_DIR)/bad/summary.log
	@echo "flat classes under a tight clock and a summary without its class refused as expected"

# own checks on the ECO 1 top
# Each runs a check of the base levels again with the ECO's routed netlist, layout, patched sources and
# sign-off run, beside the partition's routed netlist and views, and writes into a folder of its own.
ECO1_CHECKS = $(BUILD)/checks/lpbk_top_eco1
ECO1_NETLIST = $(BUILD)/checks/lpbk_top_eco1_routed.v
ECO1_SIGNOFF ?= $(BUILD)/signoff/lpbk_top_eco1
QUAD_ROUTED = $(BUILD)/checks/lpbk_quad_routed.v
# SEQ_LIBERTY_DIR is given to the timing classes alone, as for the grade, so that flat timing and memory
# paths read the kit's sequential cells as at the other levels.
eco1_make = $(MAKE) --no-print-directory CHECKS=$(ECO1_CHECKS) CELL_MODELS=$(CELL_MODELS) ICG_MODELS=$(ICG_MODELS)

.PHONY: eco1-checks eco1-check-scan-shift-top eco1-check-scan-shift-top-bad eco1-check-scan-chains-top eco1-check-mbist \
    eco1-check-record-latency eco1-check-slvt eco1-check-flat-timing eco1-timing-classes eco1-flat-timing-classes \
    eco1-check-ir-sum eco1-check-hold-margin eco1-check-memory-paths

eco1-checks: eco1-check-scan-shift-top eco1-check-scan-chains-top eco1-check-reset-x eco1-check-reset-x-netlist \
    eco1-check-mbist eco1-check-record-latency eco1-check-slvt eco1-equiv eco1-check-flat-timing eco1-timing-classes \
    eco1-flat-timing-classes eco1-check-ir-sum eco1-check-hold-margin eco1-check-memory-paths

# Every chain keeps the length that it has on the released top. The 28 lengths are committed, so the
# check does not depend on a base scan shift run in the same build. A third argument gives another count.
SCAN_CHAIN_LENGTHS = tests/cases/scan_chain_lengths_top.txt
chain_lengths = grep -o '^chain [0-9]*: [0-9]* flops' $1
same_chain_lengths = { test $$($(call chain_lengths,$1) | wc -l) -eq $(or $3,28) || { echo "FAIL $1 holds no $(or $3,28) chain lengths"; exit 1; }; } \
    && { diff <($(call chain_lengths,$1)) <($(call chain_lengths,$2)) || { echo "FAIL chain lengths in $2 differ from $1"; exit 1; }; }

eco1-check-scan-shift-top: $(QUAD_ROUTED) $(ECO1_NETLIST)
	mkdir -p $(ECO1_CHECKS)
	$(eco1_make) check-scan-shift-top SCAN_QUAD_NETLIST=$(QUAD_ROUTED) SCAN_TOP_NETLIST=$(ECO1_NETLIST)
	$(call same_chain_lengths,$(SCAN_CHAIN_LENGTHS),$(ECO1_CHECKS)/scan_shift_top.log,28)

eco1-check-scan-shift-top-bad:
	sed -f tests/cases/scan_chain_longer.sed $(ECO1_CHECKS)/scan_shift_top.log > $(ECO1_CHECKS)/scan_chain_longer.log
	! ( $(call same_chain_lengths,$(SCAN_CHAIN_LENGTHS),$(ECO1_CHECKS)/scan_chain_longer.log,28) ) \
	    > $(ECO1_CHECKS)/scan_chain_longer_check.log 2>&1
	grep -q '^FAIL chain lengths in .*scan_chain_longer.log differ' $(ECO1_CHECKS)/scan_chain_longer_check.log
	@echo "longer chain refused as expected"

# the committed lengths, rewritten from the scan shift of the released levels' routed netlists
.PHONY: scan-chain-lengths

scan-chain-lengths: $(QUAD_ROUTED) $(CHECKS)/lpbk_top_routed.v
	$(MAKE) --no-print-directory check-scan-shift-top SCAN_QUAD_NETLIST=$(QUAD_ROUTED) SCAN_TOP_NETLIST=$(CHECKS)/lpbk_top_routed.v
	{ echo "# Scan chain lengths of the released top, lpbk_top on four lpbk_quad, from the scan shift of their"; \
	  echo "# routed netlists, written by make scan-chain-lengths. ECO 1 must keep every one."; \
	  $(call chain_lengths,$(CHECKS)/scan_shift_top.log); } > $(SCAN_CHAIN_LENGTHS).new
	test $$($(call chain_lengths,$(SCAN_CHAIN_LENGTHS).new) | wc -l) -eq 28
	mv $(SCAN_CHAIN_LENGTHS).new $(SCAN_CHAIN_LENGTHS)

eco1-check-scan-chains-top:
	$(MAKE) --no-print-directory check-scan-chains-top SCAN_TOP_DEF=$(BUILD)/lpbk_top_eco1/final.def

# the bench of the patched sources on the patched RTL and on the routed netlists
eco1-check-mbist: $(QUAD_ROUTED) $(ECO1_NETLIST) $(BUILD)/lpbk_top_eco1/src/patched
	$(eco1_make) check-mbist MBIST_QUAD_NETLIST=$(QUAD_ROUTED) MBIST_TOP_NETLIST=$(ECO1_NETLIST) \
	    MBIST_RTL="$(ECO1_RTL)" MBIST_BENCH=$(BUILD)/lpbk_top_eco1/src/$(MBIST_BENCH)

eco1-check-record-latency:
	$(MAKE) --no-print-directory check-record-latency RECORD_LOG=$(ECO1_CHECKS)/sim_errors.log

eco1-check-slvt: $(QUAD_ROUTED) $(ECO1_NETLIST)
	$(MAKE) --no-print-directory check-slvt SLVT_QUAD_NETLIST=$(QUAD_ROUTED) SLVT_TOP_NETLIST=$(ECO1_NETLIST)

# timing on the ECO's sign-off run, with the paths through the new nets held to the hold margin
eco1-check-flat-timing: $(QUAD_ROUTED) $(ECO1_NETLIST)
	$(eco1_make) check-flat-timing FLAT_QUAD_NETLIST=$(QUAD_ROUTED) FLAT_TOP_NETLIST=$(ECO1_NETLIST) FLAT_NEW_NETS='eco1_*' \
	    $(foreach corner,SS TT FF,FLAT_TOP_SPEF_$(corner)=$(ECO1_SIGNOFF)/parasitics/$(corner).spef)

# the top alone and flat, beside the partition's own summaries from the base levels' check
eco1_classes = $(eco1_make) $1 SEQ_LIBERTY_DIR=$(SEQ_LIBERTY_DIR) CLASS_LEVELS=lpbk_top CLASS_PARTITION_DIR=$(CLASS_DIR) \
    CLASS_QUAD_NETLIST=$(QUAD_ROUTED) CLASS_TOP_NETLIST=$(ECO1_NETLIST) CLASS_RUN_lpbk_top=$(ECO1_SIGNOFF)

eco1-timing-classes: $(QUAD_ROUTED) $(ECO1_NETLIST)
	$(call eco1_classes,timing-classes)

eco1-flat-timing-classes: $(QUAD_ROUTED) $(ECO1_NETLIST)
	$(call eco1_classes,flat-timing-classes)

eco1-check-ir-sum:
	$(MAKE) --no-print-directory check-ir-sum IR_TOP_REPORT=$(ECO1_SIGNOFF)/report.json IR_TOP_VOLTAGES=$(ECO1_SIGNOFF)/ir \
	    IR_TOP_DEF=$(ECO1_SIGNOFF)/layout/final.def

eco1-check-hold-margin:
	$(MAKE) --no-print-directory check-hold-margin HOLD_TOP_REPORT=$(ECO1_SIGNOFF)/report.json

eco1-check-memory-paths:
	$(eco1_make) check-memory-paths-top MEMORY_TOP_DB=$(BUILD)/lpbk_top_eco1/eco.odb \
	    MEMORY_TOP_SPEF=$(BUILD)/lpbk_top_eco1/final.spef

# own checks on the 1.1 GHz speed grade (specification, section Speed grades)
# Each runs a check of the released levels again with the grade's routed netlists, layouts, views,
# constraints and sign-off runs, and writes into a folder of its own. The top's function is the RTL
# with ECO 1's patch, whose copy under lpbk_top_eco1 also gives the benches.
G11_CHECKS = $(BUILD)/checks/g11
G11_QUAD_BUILD = $(BUILD)/lpbk_quad_g11
G11_TOP_BUILD = $(BUILD)/lpbk_top_g11
G11_QUAD_NETLIST = $(BUILD)/checks/lpbk_quad_g11_routed.v
G11_TOP_NETLIST = $(BUILD)/checks/lpbk_top_g11_routed.v
G11_QUAD_SIGNOFF ?= $(BUILD)/signoff/lpbk_quad_g11
G11_TOP_SIGNOFF ?= $(BUILD)/signoff/lpbk_top_g11
G11_VIEWS = $(G11_QUAD_BUILD)/views
G11_PERIOD_NS = 0.909
G11_PERIOD_PS = 909.0
# SEQ_LIBERTY_DIR is left to the timing classes, because a make variable given on the command line is
# also in the environment of the flat timing and memory path sessions, which then read the copies.
g11_make = $(MAKE) --no-print-directory CHECKS=$(G11_CHECKS) CELL_MODELS=$(CELL_MODELS) ICG_MODELS=$(ICG_MODELS) SDC_GRADE=g11/

.PHONY: g11-checks g11-checks-bad g11-check-flat-timing g11-timing-classes g11-flat-timing-classes g11-check-hold-margin \
    g11-check-ir-sum g11-check-memory-paths g11-check-record-latency g11-check-slvt g11-check-scan-shift \
    g11-check-scan-chains g11-check-mbist g11-check-floorplan g11-check-flat-timing-bad g11-check-scan-shift-bad \
    g11-scan-chain-lengths

# The flat classes are tabled beside each level's own, so they run once those are written.
g11-checks: g11-check-flat-timing g11-timing-classes g11-check-hold-margin g11-check-ir-sum g11-check-memory-paths \
    g11-check-record-latency g11-check-slvt g11-check-scan-shift g11-check-scan-chains g11-check-reset-x \
    g11-check-reset-x-netlist g11-check-mbist g11-check-floorplan g11-equiv
	$(MAKE) --no-print-directory g11-flat-timing-classes

g11-checks-bad: g11-check-flat-timing-bad g11-check-reset-x-netlist-bad g11-check-scan-shift-bad

# timing on the grade's sign-off runs
g11_flat_spefs = $(foreach corner,SS TT FF,FLAT_QUAD_SPEF_$(corner)=$(G11_QUAD_SIGNOFF)/parasitics/$(corner).spef \
    FLAT_TOP_SPEF_$(corner)=$(G11_TOP_SIGNOFF)/parasitics/$(corner).spef)
# The flat script reads the top's constraints of a mode by their released name unless it is given
# others, so each func and mbist report must show core_clk captured at the grade's period.
g11_period_read = grep -Eq '^ *$(subst .,\.,$(G11_PERIOD_PS) +$(G11_PERIOD_PS)) +clock core_clk \(rise edge\)' $1 || \
    { echo "FAIL $1 shows no capture edge of core_clk at $(G11_PERIOD_PS) ps"; exit 1; }

g11-check-flat-timing: $(G11_QUAD_NETLIST) $(G11_TOP_NETLIST)
	$(g11_make) check-flat-timing FLAT_QUAD_NETLIST=$(G11_QUAD_NETLIST) FLAT_TOP_NETLIST=$(G11_TOP_NETLIST) $(g11_flat_spefs)
	for mode in func mbist; do for corner in SS TT FF; do \
	  $(call g11_period_read,$(G11_CHECKS)/flat/$$mode.$$corner.log); \
	done; done

# the released constraints on the grade's netlists, whose reports must be refused as not the grade's
g11-check-flat-timing-bad: $(G11_QUAD_NETLIST) $(G11_TOP_NETLIST)
	rm -rf $(G11_CHECKS)/flat_bad
	$(g11_make) check-flat-timing SDC_GRADE= FLAT_DIR=$(G11_CHECKS)/flat_bad FLAT_MODES=func FLAT_CORNERS=SS \
	    FLAT_QUAD_NETLIST=$(G11_QUAD_NETLIST) FLAT_TOP_NETLIST=$(G11_TOP_NETLIST) $(g11_flat_spefs) \
	    > $(G11_CHECKS)/flat_bad.log 2>&1 || true
	grep -q '^flat func SS: setup WNS' $(G11_CHECKS)/flat_bad/func.SS.log
	! ( $(call g11_period_read,$(G11_CHECKS)/flat_bad/func.SS.log) ) > $(G11_CHECKS)/flat_bad_check.log 2>&1
	grep -q '^FAIL .*func.SS.log shows no capture edge of core_clk at $(G11_PERIOD_PS) ps' $(G11_CHECKS)/flat_bad_check.log
	@echo "flat timing at the released period refused as expected"

g11_classes = $(g11_make) $1 SEQ_LIBERTY_DIR=$(SEQ_LIBERTY_DIR) CLASS_QUAD_NETLIST=$(G11_QUAD_NETLIST) \
    CLASS_TOP_NETLIST=$(G11_TOP_NETLIST) CLASS_RUN_lpbk_quad=$(G11_QUAD_SIGNOFF) CLASS_RUN_lpbk_top=$(G11_TOP_SIGNOFF) \
    CLASS_QUAD_LEF=$(G11_VIEWS)/lpbk_quad.lef CLASS_QUAD_LIB_SS=$(G11_VIEWS)/lpbk_quad_slow.lib CLASS_QUAD_LIB_TT=$(G11_VIEWS)/lpbk_quad_typical.lib \
    CLASS_QUAD_LIB_FF=$(G11_VIEWS)/lpbk_quad_fast.lib

g11-timing-classes: $(G11_QUAD_NETLIST) $(G11_TOP_NETLIST)
	$(call g11_classes,timing-classes)

g11-flat-timing-classes: $(G11_QUAD_NETLIST) $(G11_TOP_NETLIST)
	$(call g11_classes,flat-timing-classes)

g11-check-hold-margin:
	$(MAKE) --no-print-directory check-hold-margin HOLD_QUAD_REPORT=$(G11_QUAD_SIGNOFF)/report.json \
	    HOLD_TOP_REPORT=$(G11_TOP_SIGNOFF)/report.json

g11-check-ir-sum:
	$(MAKE) --no-print-directory check-ir-sum IR_QUAD_REPORT=$(G11_QUAD_SIGNOFF)/report.json \
	    IR_TOP_REPORT=$(G11_TOP_SIGNOFF)/report.json IR_TOP_VOLTAGES=$(G11_TOP_SIGNOFF)/ir \
	    IR_TOP_DEF=$(G11_TOP_SIGNOFF)/layout/final.def IR_PARTITION_LEF=$(G11_VIEWS)/lpbk_quad.lef

g11-check-memory-paths:
	$(g11_make) check-memory-paths MEMORY_QUAD_DB=$(G11_QUAD_BUILD)/eco.odb MEMORY_QUAD_SPEF=$(G11_QUAD_BUILD)/final.spef \
	    MEMORY_TOP_DB=$(G11_TOP_BUILD)/eco.odb MEMORY_TOP_SPEF=$(G11_TOP_BUILD)/final.spef \
	    MEMORY_PARTITION_LIB=$(G11_VIEWS)/lpbk_quad_slow.lib

# The record bound is counted in core cycles, so the check stays as released and only the errors run
# takes the grade's period.
g11-check-record-latency: $(G11_CHECKS)/sim_errors.log
	$(MAKE) --no-print-directory check-record-latency RECORD_LOG=$<

g11-check-slvt: $(G11_QUAD_NETLIST) $(G11_TOP_NETLIST)
	$(MAKE) --no-print-directory check-slvt SLVT_QUAD_NETLIST=$(G11_QUAD_NETLIST) SLVT_TOP_NETLIST=$(G11_TOP_NETLIST)

# Scan shift of both levels, then the length of every chain against the grade's committed lengths, the
# partition's six alone and the top's 28 through the four partitions.
G11_QUAD_CHAIN_LENGTHS = tests/cases/scan_chain_lengths_quad_g11.txt
G11_TOP_CHAIN_LENGTHS = tests/cases/scan_chain_lengths_top_g11.txt
g11_scan_shift = $(g11_make) check-scan-shift-quad check-scan-shift-top SCAN_QUAD_NETLIST=$(G11_QUAD_NETLIST) \
    SCAN_TOP_NETLIST=$(G11_TOP_NETLIST)

g11-check-scan-shift: $(G11_QUAD_NETLIST) $(G11_TOP_NETLIST)
	mkdir -p $(G11_CHECKS)
	$(g11_scan_shift)
	grep -H -o '^chain [0-9]*: [0-9]* flops' $(G11_CHECKS)/scan_shift_quad.log $(G11_CHECKS)/scan_shift_top.log
	$(call same_chain_lengths,$(G11_QUAD_CHAIN_LENGTHS),$(G11_CHECKS)/scan_shift_quad.log,6)
	$(call same_chain_lengths,$(G11_TOP_CHAIN_LENGTHS),$(G11_CHECKS)/scan_shift_top.log,28)

# a chain ten times longer in the partition's log and in the top's
g11-check-scan-shift-bad:
	sed -f tests/cases/scan_chain_quad_longer.sed $(G11_CHECKS)/scan_shift_quad.log > $(G11_CHECKS)/scan_chain_quad_longer.log
	! ( $(call same_chain_lengths,$(G11_QUAD_CHAIN_LENGTHS),$(G11_CHECKS)/scan_chain_quad_longer.log,6) ) \
	    > $(G11_CHECKS)/scan_chain_quad_longer_check.log 2>&1
	grep -q '^FAIL chain lengths in .*scan_chain_quad_longer.log differ' $(G11_CHECKS)/scan_chain_quad_longer_check.log
	sed -f tests/cases/scan_chain_longer.sed $(G11_CHECKS)/scan_shift_top.log > $(G11_CHECKS)/scan_chain_longer.log
	! ( $(call same_chain_lengths,$(G11_TOP_CHAIN_LENGTHS),$(G11_CHECKS)/scan_chain_longer.log,28) ) \
	    > $(G11_CHECKS)/scan_chain_longer_check.log 2>&1
	grep -q '^FAIL chain lengths in .*scan_chain_longer.log differ' $(G11_CHECKS)/scan_chain_longer_check.log
	@echo "longer chains of the grade refused as expected"

# the grade's committed lengths, rewritten from the scan shift of its routed netlists
g11-scan-chain-lengths: $(G11_QUAD_NETLIST) $(G11_TOP_NETLIST)
	mkdir -p $(G11_CHECKS)
	$(g11_scan_shift)
	{ echo "# Scan chain lengths of the 1.1 GHz grade's partition, lpbk_quad_g11, from the scan shift of its routed"; \
	  echo "# netlist, written by make g11-scan-chain-lengths."; \
	  $(call chain_lengths,$(G11_CHECKS)/scan_shift_quad.log); } > $(G11_QUAD_CHAIN_LENGTHS).new
	{ echo "# Scan chain lengths of the 1.1 GHz grade's top, lpbk_top_g11 on four lpbk_quad_g11, from the scan shift of"; \
	  echo "# their routed netlists, written by make g11-scan-chain-lengths."; \
	  $(call chain_lengths,$(G11_CHECKS)/scan_shift_top.log); } > $(G11_TOP_CHAIN_LENGTHS).new
	test $$($(call chain_lengths,$(G11_QUAD_CHAIN_LENGTHS).new) | wc -l) -eq 6
	test $$($(call chain_lengths,$(G11_TOP_CHAIN_LENGTHS).new) | wc -l) -eq 28
	mv $(G11_QUAD_CHAIN_LENGTHS).new $(G11_QUAD_CHAIN_LENGTHS)
	mv $(G11_TOP_CHAIN_LENGTHS).new $(G11_TOP_CHAIN_LENGTHS)

g11-check-scan-chains:
	$(MAKE) --no-print-directory check-scan-chains SCAN_QUAD_DB=$(G11_QUAD_BUILD)/eco.odb \
	    SCAN_QUAD_DEF=$(G11_QUAD_BUILD)/final.def SCAN_TOP_DB=$(G11_TOP_BUILD)/eco.odb SCAN_TOP_DEF=$(G11_TOP_BUILD)/final.def

# The MBIST bench has no period setting and runs the core clock at 1.0 ns. The netlists are simulated
# without delays, so the march takes the same core cycles as at the grade's period.
g11-check-mbist: $(G11_QUAD_NETLIST) $(G11_TOP_NETLIST) $(BUILD)/lpbk_top_eco1/src/patched
	$(g11_make) check-mbist-netlist MBIST_QUAD_NETLIST=$(G11_QUAD_NETLIST) MBIST_TOP_NETLIST=$(G11_TOP_NETLIST) \
	    MBIST_BENCH=$(BUILD)/lpbk_top_eco1/src/$(MBIST_BENCH)

g11-check-floorplan: $(G11_QUAD_BUILD)/place.odb $(G11_TOP_BUILD)/place.odb $(G11_VIEWS)/lpbk_quad_fast.lib
	$(FLOORPLAN_CHECK) --def $(G11_QUAD_BUILD)/placed.def --settings $(call g11_script,lpbk_quad,setup)
	$(FLOORPLAN_CHECK) --def $(G11_TOP_BUILD)/placed.def --settings $(call g11_script,lpbk_top,setup) \
	    --partition-lef $(G11_VIEWS)/lpbk_quad.lef

# inputs that several checks share, made once before the checks run side by side
.PHONY: check-inputs

check-inputs:
	$(MAKE) --no-print-directory $(SEQ_LIBERTY) $(CELL_MODELS) $(ICG_MODELS) \
	    $(foreach level,lpbk_quad lpbk_top lpbk_top_eco1 lpbk_quad_g11 lpbk_top_g11 lpbk_top_x8,$(CHECKS)/$(level)_routed.v)

# own checks on the x8 derivative lpbk_top_x8 (specification, section x8 derivative)
# Each runs a check of the released levels again with the derivative's routed netlist, layout, patched
# sources and sign-off run, beside the released partition's routed netlist, views and sign-off run, and
# writes into a folder of its own. X8 and X8_RTL come from flow/x8.mk, included later, so they are
# named in recipes only.
X8_CHECKS = $(BUILD)/checks/x8
X8_LAYOUT = $(BUILD)/lpbk_top_x8
X8_PATCHED = $(X8_LAYOUT)/src/patched
X8_ROUTED = $(BUILD)/checks/lpbk_top_x8_routed.v
X8_SIGNOFF ?= $(BUILD)/signoff/lpbk_top_x8
x8_make = $(MAKE) --no-print-directory CHECKS=$(X8_CHECKS) CELL_MODELS=$(CELL_MODELS) ICG_MODELS=$(ICG_MODELS)

.PHONY: x8-checks x8-checks-bad x8-check-partition-sources x8-check-partition-sources-bad x8-check-hold-margin \
    x8-check-hold-margin-bad x8-check-ir-sum x8-check-ir-sum-bad x8-check-memory-paths x8-check-memory-paths-bad \
    x8-check-record-latency x8-check-record-latency-bad x8-check-slvt x8-check-slvt-bad x8-check-scan-chains \
    x8-check-scan-chains-bad x8-check-mbist x8-check-mbist-bad x8-check-floorplan x8-check-floorplan-bad \
    x8-check-flat-timing x8-check-flat-timing-bad x8-timing-classes x8-flat-timing-classes x8-timing-classes-bad

# The flat classes are tabled beside the top's own and the released partition's, so they run last.
x8-checks: x8-check-partition-sources x8-check-flat-timing x8-timing-classes x8-check-hold-margin x8-check-ir-sum \
    x8-check-memory-paths x8-check-record-latency x8-check-slvt x8-check-scan-shift x8-check-scan-chains \
    x8-check-reset-x x8-check-reset-x-netlist x8-check-mbist x8-check-floorplan x8-equiv
	$(MAKE) --no-print-directory x8-flat-timing-classes

# The bad cases read what the checks wrote, so they run after x8-checks.
x8-checks-bad: x8-check-partition-sources-bad x8-check-flat-timing-bad x8-timing-classes-bad x8-check-hold-margin-bad \
    x8-check-ir-sum-bad x8-check-memory-paths-bad x8-check-record-latency-bad x8-check-slvt-bad x8-check-scan-shift-bad \
    x8-check-scan-chains-bad x8-check-reset-x-bad x8-check-reset-x-netlist-bad x8-check-mbist-bad x8-check-floorplan-bad \
    x8-equiv-bad

# The partition is the released one, so every source that designs/lpbk_quad.json names must reach the
# derivative's copy untouched by ECO 1's patches and the derivative's own.
PARTITION_SOURCES = $(PYTHON) scripts/check_partition_sources.py --design designs/lpbk_quad.json

x8-check-partition-sources: $(X8_PATCHED)
	$(PARTITION_SOURCES) --copy $(X8_LAYOUT)/src

# a copy whose package is cut to two quads, as a derivative might be tempted to do
x8-check-partition-sources-bad: $(X8_PATCHED)
	rm -rf $(X8_CHECKS)/partition_bad
	mkdir -p $(X8_CHECKS)/partition_bad
	cp -r $(X8_LAYOUT)/src/rtl $(X8_CHECKS)/partition_bad
	sed -i -f tests/cases/x8_pkg_two_quads.sed $(X8_CHECKS)/partition_bad/rtl/lpbk_pkg.sv
	! cmp -s rtl/lpbk_pkg.sv $(X8_CHECKS)/partition_bad/rtl/lpbk_pkg.sv
	! $(PARTITION_SOURCES) --copy $(X8_CHECKS)/partition_bad > $(X8_CHECKS)/partition_bad.log 2>&1
	grep -q '^FAIL rtl/lpbk_pkg.sv differs in the copy$$' $(X8_CHECKS)/partition_bad.log
	grep -q '^FAIL 1 of the 15 sources of lpbk_quad are not the released ones' $(X8_CHECKS)/partition_bad.log
	@echo "partition package changed in the derivative's copy refused as expected"

# hold margin of the derivative's own sign-off, beside the released partition's
x8-check-hold-margin:
	$(MAKE) --no-print-directory check-hold-margin HOLD_TOP_REPORT=$(X8_SIGNOFF)/report.json

# the derivative's report with its func hold slack at FF cut to 3.1 ps
x8-check-hold-margin-bad:
	mkdir -p $(X8_CHECKS)
	sed -f tests/cases/hold_thin_func_ff.sed $(X8_SIGNOFF)/report.json > $(X8_CHECKS)/hold_thin_report.json
	! cmp -s $(X8_SIGNOFF)/report.json $(X8_CHECKS)/hold_thin_report.json
	! $(PYTHON) scripts/check_hold_margin.py --report $(X8_CHECKS)/hold_thin_report.json --margin-ps $(HOLD_MARGIN_PS) \
	    > $(X8_CHECKS)/hold_margin_bad.log 2>&1
	grep -q "^FAIL hold func     FF +3.1 ps" $(X8_CHECKS)/hold_margin_bad.log
	@echo "thin hold margin refused as expected"

# static drop of the released partition and the derivative's top together
x8-check-ir-sum:
	$(MAKE) --no-print-directory check-ir-sum IR_TOP_REPORT=$(X8_SIGNOFF)/report.json IR_TOP_VOLTAGES=$(X8_SIGNOFF)/ir \
	    IR_TOP_DEF=$(X8_SIGNOFF)/layout/final.def

# the derivative's own voltages with one instance of the top at 680 mV
x8-check-ir-sum-bad:
	rm -rf $(X8_CHECKS)/ir_low
	mkdir -p $(X8_CHECKS)/ir_low
	cp $(X8_SIGNOFF)/ir/VDD.voltage.csv $(X8_SIGNOFF)/ir/VSS.voltage.csv $(X8_CHECKS)/ir_low
	sed -i -f tests/cases/ir_top_instance_low.sed $(X8_CHECKS)/ir_low/VDD.voltage.csv
	! cmp -s $(X8_SIGNOFF)/ir/VDD.voltage.csv $(X8_CHECKS)/ir_low/VDD.voltage.csv
	! $(PYTHON) scripts/check_ir_sum.py --partition $(IR_QUAD_REPORT) --top $(X8_SIGNOFF)/report.json \
	    --top-voltages $(X8_CHECKS)/ir_low --exclude u_quad > $(X8_CHECKS)/ir_sum_bad.log 2>&1
	grep -q "^FAIL static drop of the top's own instances on VDD: 2.86%" $(X8_CHECKS)/ir_sum_bad.log
	@echo "high static drop refused as expected"

# setup slack at the pins of the two log macros, func and mbist, slow corner
x8-check-memory-paths:
	$(x8_make) check-memory-paths-top MEMORY_TOP_DB=$(X8_LAYOUT)/eco.odb MEMORY_TOP_SPEF=$(X8_LAYOUT)/final.spef MACRO_COUNT=2

x8-check-memory-paths-bad:
	mkdir -p $(X8_CHECKS)
	! DATABASE=$(X8_LAYOUT)/eco.odb SDC_FILE=tests/cases/lpbk_top_func_tight.sdc MACRO=fakeram7_256x256 MACRO_COUNT=2 \
	    $(PNR) scripts/memory_paths.tcl > $(X8_CHECKS)/memory_paths_bad.log 2>&1
	grep -q 'macro pins below the margin' $(X8_CHECKS)/memory_paths_bad.log
	! DATABASE=$(X8_LAYOUT)/eco.odb SDC_FILE=constraints/lpbk_top_func.sdc MACRO=fakeram7_256x256 MACRO_COUNT=3 \
	    $(PNR) scripts/memory_paths.tcl > $(X8_CHECKS)/memory_paths_count.log 2>&1
	grep -q '^FAIL 2 instances of fakeram7_256x256, the design has 3$$' $(X8_CHECKS)/memory_paths_count.log
	@echo "log macro paths under a tight clock and the x16's macro count refused as expected"

# record age at the log write, from the errors run of the derivative's bench
x8-check-record-latency: $(X8_CHECKS)/sim_errors.log
	$(MAKE) --no-print-directory check-record-latency RECORD_LOG=$<

x8-check-record-latency-bad: $(X8_CHECKS)/sim_errors.log
	sed -f tests/cases/record_age_raised.sed $< > $(X8_CHECKS)/sim_errors_age_13.log
	! cmp -s $< $(X8_CHECKS)/sim_errors_age_13.log
	! $(PYTHON) scripts/check_record_latency.py $(X8_CHECKS)/sim_errors_age_13.log > $(X8_CHECKS)/record_latency_bad.log 2>&1
	grep -q '^FAIL a record was written at age 13' $(X8_CHECKS)/record_latency_bad.log
	@echo "record of age 13 refused as expected"

# SLVT share of each level and of the whole, which counts two copies of the partition
x8-check-slvt: $(QUAD_ROUTED) $(X8_ROUTED)
	$(MAKE) --no-print-directory check-slvt SLVT_QUAD_NETLIST=$(QUAD_ROUTED) SLVT_TOP_NETLIST=$(X8_ROUTED) SLVT_COPIES=2

x8-check-slvt-bad: $(QUAD_ROUTED) $(X8_ROUTED)
	mkdir -p $(X8_CHECKS)
	sed -f tests/cases/slvt_everywhere.sed $(X8_ROUTED) > $(X8_CHECKS)/slvt_heavy.v
	! cmp -s $(X8_ROUTED) $(X8_CHECKS)/slvt_heavy.v
	! $(PYTHON) scripts/check_slvt.py --partition $(QUAD_ROUTED) --top $(X8_CHECKS)/slvt_heavy.v --copies 2 \
	    > $(X8_CHECKS)/slvt_bad.log 2>&1
	grep -q '^FAIL SLVT share' $(X8_CHECKS)/slvt_bad.log
	! $(PYTHON) scripts/check_slvt.py --partition $(QUAD_ROUTED) --top $(X8_ROUTED) --copies 4 > $(X8_CHECKS)/slvt_copies.log 2>&1
	grep -q 'holds 2 copies of lpbk_quad, expected 4' $(X8_CHECKS)/slvt_copies.log
	@echo "SLVT-heavy top and the x16's copy count refused as expected"

# the routed DEF's chains: the top's four on ports 12 to 15, and 0 to 11 through the partitions
x8-check-scan-chains:
	$(MAKE) --no-print-directory check-scan-chains-top SCAN_TOP_DB=$(X8_LAYOUT)/eco.odb SCAN_TOP_DEF=$(X8_LAYOUT)/final.def \
	    SCAN_TOP_CHAINS=12-15 SCAN_TOP_THROUGH=0-11

# the routed DEF with the first scan input of the net list cut off its flop
x8-check-scan-chains-bad:
	mkdir -p $(X8_CHECKS)
	sed -f tests/cases/scan_first_si_cut.sed $(X8_LAYOUT)/final.def > $(X8_CHECKS)/scan_si_cut.def
	! cmp -s $(X8_LAYOUT)/final.def $(X8_CHECKS)/scan_si_cut.def
	! $(PYTHON) scripts/check_scan_chains.py --def $(X8_CHECKS)/scan_si_cut.def --chains 12-15 --through 0-11 --edge top \
	    --spare-prefix $(SPARE_PREFIX) > $(X8_CHECKS)/scan_chains_bad.log 2>&1
	grep -q '^FAIL chain [0-9]* breaks after' $(X8_CHECKS)/scan_chains_bad.log
	@echo "scan chain cut in the routed DEF refused as expected"

# memory BIST of the ten macros over the register ring, in the derivative's RTL and routed netlist, with
# the faults that its bench plants in a ring of u_quad1 and in log macro 1
x8-check-mbist: $(QUAD_ROUTED) $(X8_ROUTED) $(X8_PATCHED)
	$(x8_make) check-mbist MBIST_QUAD_NETLIST=$(QUAD_ROUTED) MBIST_TOP_NETLIST=$(X8_ROUTED) MBIST_RTL="$(X8_RTL)" \
	    MBIST_BENCH=$(X8_LAYOUT)/src/$(MBIST_BENCH) MBIST_CASES=x8_mbist_ MBIST_MACROS=10

# the faults run held to the lane numbering without the mirror, and to the x16's 19 macros
x8-check-mbist-bad: $(X8_CHECKS)/mbist/netlist_faults.log
	! $(PYTHON) scripts/check_mbist_results.py --expected tests/cases/x8_mbist_faults_unmirrored.expected --macros 10 $< \
	    > $(X8_CHECKS)/mbist/unmirrored.log 2>&1
	grep -q '^FAIL ring_fault macro 4: read pass, expected fail at row 173$$' $(X8_CHECKS)/mbist/unmirrored.log
	grep -q '^FAIL ring_fault macro 7: read fail at row 173, expected pass$$' $(X8_CHECKS)/mbist/unmirrored.log
	! $(PYTHON) scripts/check_mbist_results.py --expected tests/cases/x8_mbist_faults.expected $< \
	    > $(X8_CHECKS)/mbist/x16_count.log 2>&1
	grep -q '^FAIL ring_fault macro 10: no result line$$' $(X8_CHECKS)/mbist/x16_count.log
	@echo "unmirrored lane numbering and the x16's macro count refused as expected"

# floorplan of the placed derivative: partitions, channels, log macros, pin sides, chains and layers
x8-check-floorplan: $(X8_LAYOUT)/place.odb
	$(FLOORPLAN_CHECK) --def $(X8_LAYOUT)/placed.def --settings flow/lpbk_top_x8/setup.tcl --partition-lef $(PARTITION_LEF)

x8-check-floorplan-bad: $(X8_LAYOUT)/place.odb
	mkdir -p $(X8_CHECKS)
	sed -f tests/cases/x8_log_moved.sed $(X8_LAYOUT)/placed.def > $(X8_CHECKS)/log_moved.def
	! cmp -s $(X8_LAYOUT)/placed.def $(X8_CHECKS)/log_moved.def
	! $(FLOORPLAN_CHECK) --def $(X8_CHECKS)/log_moved.def --settings flow/lpbk_top_x8/setup.tcl --partition-lef $(PARTITION_LEF) \
	    > $(X8_CHECKS)/log_moved.log 2>&1
	grep -q 'channel of .* between u_quad0 and the nearest log macro' $(X8_CHECKS)/log_moved.log
	@echo "log macro moved into the channel refused as expected"

# flat timing on the derivative's sign-off run, both partitions with the released partition's extraction
X8_QUADS = u_quad0 u_quad1
x8_flat_spefs = $(foreach corner,SS TT FF,FLAT_TOP_SPEF_$(corner)=$(X8_SIGNOFF)/parasitics/$(corner).spef)

x8-check-flat-timing: $(QUAD_ROUTED) $(X8_ROUTED)
	$(x8_make) check-flat-timing FLAT_QUAD_NETLIST=$(QUAD_ROUTED) FLAT_TOP_NETLIST=$(X8_ROUTED) FLAT_TOP_DESIGN=lpbk_top_x8 \
	    FLAT_PARTITIONS="$(X8_QUADS)" $(x8_flat_spefs)

# the x16's partition list, which must be refused before any timing, and a clock too tight for the derivative
x8-check-flat-timing-bad: $(QUAD_ROUTED) $(X8_ROUTED)
	mkdir -p $(X8_CHECKS)
	! $(x8_make) check-flat-timing FLAT_DIR=$(X8_CHECKS)/flat_bad FLAT_MODES=func FLAT_CORNERS=SS FLAT_QUAD_NETLIST=$(QUAD_ROUTED) \
	    FLAT_TOP_NETLIST=$(X8_ROUTED) FLAT_TOP_DESIGN=lpbk_top_x8 $(x8_flat_spefs) > $(X8_CHECKS)/flat_bad.log 2>&1
	grep -q '^FAIL the partitions of lpbk_top_x8 are u_quad0 u_quad1, the list names u_quad0 u_quad1 u_quad2 u_quad3$$' \
	    $(X8_CHECKS)/flat_bad/func.SS.log
	! $(x8_make) check-flat-timing FLAT_DIR=$(X8_CHECKS)/flat_tight FLAT_MODES=func FLAT_CORNERS=SS FLAT_QUAD_NETLIST=$(QUAD_ROUTED) \
	    FLAT_TOP_NETLIST=$(X8_ROUTED) FLAT_TOP_DESIGN=lpbk_top_x8 FLAT_PARTITIONS="$(X8_QUADS)" $(x8_flat_spefs) \
	    FLAT_SDC=tests/cases/lpbk_top_func_tight.sdc > $(X8_CHECKS)/flat_tight.log 2>&1
	grep -q '^FAIL flat timing of func at SS' $(X8_CHECKS)/flat_tight/func.SS.log
	@echo "the x16's partition list and flat timing under a tight clock refused as expected"

# the top alone and flat, beside the released partition's own summaries from the released levels' check
x8_classes = $(x8_make) $1 SEQ_LIBERTY_DIR=$(SEQ_LIBERTY_DIR) CLASS_LEVELS=lpbk_top_x8 CLASS_TOP_DESIGN=lpbk_top_x8 \
    CLASS_PARTITION_DIR=$(CLASS_DIR) CLASS_QUAD_NETLIST=$(QUAD_ROUTED) CLASS_TOP_NETLIST=$(X8_ROUTED) \
    CLASS_RUN_lpbk_top_x8=$(X8_SIGNOFF) $2

x8-timing-classes: $(QUAD_ROUTED) $(X8_ROUTED)
	$(call x8_classes,timing-classes)

x8-flat-timing-classes: $(QUAD_ROUTED) $(X8_ROUTED)
	$(call x8_classes,flat-timing-classes)

# a sign-off figure that the derivative's layout does not give, and a summary row whose class is missing from
# the summaries that x8-timing-classes and x8-flat-timing-classes wrote
X8_CLASS_DIR = $(X8_CHECKS)/timing_classes

x8-timing-classes-bad: CLASS_TOP_DESIGN = lpbk_top_x8
x8-timing-classes-bad: CLASS_TOP_NETLIST = $(X8_ROUTED)
x8-timing-classes-bad: CLASS_RUN_lpbk_top_x8 = $(X8_SIGNOFF)
x8-timing-classes-bad: $(SEQ_LIBERTY) $(X8_ROUTED)
	rm -rf $(X8_CLASS_DIR)/bad
	mkdir -p $(X8_CLASS_DIR)/bad/summaries
	! $(call timing_classes,lpbk_top_x8,func,SS,SIGNOFF_REPORT=tests/cases/timing_classes_report.json \
	    OUT=$(X8_CLASS_DIR)/bad/report) > $(X8_CLASS_DIR)/bad/report.log 2>&1
	grep -q '^FAIL setup slack of lpbk_top_x8 in func at SS differs from sign-off' $(X8_CLASS_DIR)/bad/report.log
	cp $(X8_CLASS_DIR)/*.summary $(CLASS_DIR)/lpbk_quad.*.summary $(X8_CLASS_DIR)/bad/summaries/
	sed -f tests/cases/x8_timing_classes_row_dropped.sed $(X8_CLASS_DIR)/lpbk_top_x8.func.TT.summary \
	    > $(X8_CLASS_DIR)/bad/summaries/lpbk_top_x8.func.TT.summary
	! cmp -s $(X8_CLASS_DIR)/lpbk_top_x8.func.TT.summary $(X8_CLASS_DIR)/bad/summaries/lpbk_top_x8.func.TT.summary
	! $(PYTHON) scripts/timing_classes_tables.py --summary $(X8_CLASS_DIR)/bad/summaries --top lpbk_top_x8 \
	    > $(X8_CLASS_DIR)/bad/summary.log 2>&1
	grep -q '^FAIL no lpbk_top_x8 figure of registers_to_partitions in func, hold at TT' $(X8_CLASS_DIR)/bad/summary.log
	@echo "foreign sign-off figure and a summary without its class refused as expected"

# released pins: each routed level's signal pins written as a table again, against the committed
# table that its floorplan places them from; the bad case moves one pin of a copy of the table
.PHONY: check-pin-tables check-pin-tables-bad

pin_table = $(PYTHON) scripts/pin_table.py $1 $(PIN_SKIP) --source check | tail -n +2 | diff -q - <(tail -n +2 $2)
PIN_SKIP = --skip '^pipe_' --skip '^core_clk$$'
PIN_TABLES = $(BUILD)/lpbk_quad/final.def:flow/lpbk_quad/pins.tcl $(BUILD)/lpbk_quad_g11/final.def:flow/lpbk_quad_g11/pins.tcl
# the tops place their ports themselves, against the partitions' pins; all their ports are compared
port_table = $(PYTHON) scripts/pin_table.py $1 --source check | tail -n +2 | diff -q - <(tail -n +2 $2)
PORT_TABLES = $(foreach top,lpbk_top lpbk_top_g11 lpbk_top_x8,$(BUILD)/$(top)/final.def:flow/$(top)/ports.tcl)

check-pin-tables:
	$(foreach pair,$(PIN_TABLES),$(call pin_table,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))) && ) true
	$(foreach pair,$(PORT_TABLES),$(call port_table,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))) && ) true
	@echo "routed pins and ports equal to the committed tables"

check-pin-tables-bad:
	mkdir -p $(CHECKS)
	sed '2s/-location {\([0-9.]*\) \([0-9]*\)\./-location {\1 1\2./' flow/lpbk_quad/pins.tcl > $(CHECKS)/pins_moved.tcl
	! cmp -s flow/lpbk_quad/pins.tcl $(CHECKS)/pins_moved.tcl
	! $(call pin_table,$(BUILD)/lpbk_quad/final.def,$(CHECKS)/pins_moved.tcl)
	@echo "moved pin refused as expected"
