# the project's own checks of targets that sign-off does not measure
CHECKS = $(BUILD)/checks
PYTHON = python3

.PHONY: check-slvt check-slvt-bad check-scan-chains check-scan-chains-quad check-scan-chains-top \
    check-scan-chains-bad check-record-latency check-record-latency-bad check-ir-sum check-ir-sum-bad \
    check-hold-margin check-hold-margin-bad

# SLVT share, synthesized netlists until the final ones are named
SLVT_QUAD_NETLIST ?= $(BUILD)/lpbk_quad/synth/lpbk_quad.v
SLVT_TOP_NETLIST ?= $(BUILD)/lpbk_top/synth/lpbk_top.v

check-slvt: $(SLVT_QUAD_NETLIST) $(SLVT_TOP_NETLIST)
	$(PYTHON) scripts/check_slvt.py --partition $(SLVT_QUAD_NETLIST) --top $(SLVT_TOP_NETLIST)

check-slvt-bad:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/check_slvt.py --partition tests/cases/slvt_heavy.v > $(CHECKS)/slvt_bad.log 2>&1
	grep -q '^FAIL SLVT share' $(CHECKS)/slvt_bad.log
	@echo "heavy SLVT netlist refused as expected"

# scan chains of the placed levels
check-scan-chains: check-scan-chains-quad check-scan-chains-top

# placed DEFs unless the routed ones are named
SCAN_QUAD_DEF ?= $(BUILD)/lpbk_quad/placed.def
SCAN_TOP_DEF ?= $(BUILD)/lpbk_top/placed.def

check-scan-chains-quad: $(BUILD)/lpbk_quad/place.odb
	$(PYTHON) scripts/check_scan_chains.py --def $(SCAN_QUAD_DEF) --chains 0-5 --edge right

check-scan-chains-top: $(BUILD)/lpbk_top/place.odb
	$(PYTHON) scripts/check_scan_chains.py --def $(SCAN_TOP_DEF) --chains 24-27 --through 0-23 --edge top

check-scan-chains-bad:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/check_scan_chains.py --def tests/cases/scan_short_chain.def --chains 0-5 --edge right \
	    > $(CHECKS)/scan_chains_bad.log 2>&1
	grep -q '^FAIL chain lengths differ' $(CHECKS)/scan_chains_bad.log
	@echo "short scan chain refused as expected"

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

check-ir-sum:
	$(PYTHON) scripts/check_ir_sum.py --partition $(IR_QUAD_REPORT) --top $(IR_TOP_REPORT) \
	    --top-voltages $(IR_TOP_VOLTAGES) --exclude u_quad --top-def $(IR_TOP_DEF) --partition-lef $(PARTITION_LEF)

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
MBIST_DIR = $(CHECKS)/mbist
mbist_results = $(PYTHON) scripts/check_mbist_results.py --expected tests/cases/mbist_$2.expected $(MBIST_DIR)/$1_$2.log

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
