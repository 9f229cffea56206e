# hand-off views of the x8 derivative, in a folder of their own beside the x16's
# The partition's views are the released ones, written by the x16's rules from the same build and sign-off
# run, so they carry the same checksums as build/handoff/lpbk_quad. The top is timed by the x16 top's
# constraints, and its views carry its own name.
X8_HANDOFF = $(BUILD)/handoff_x8
X8_FOREIGN_NAMES = lpbk_top lpbk_top_eco1 lpbk_top_g11 lpbk_quad_g11
x8_handoff_make = $(MAKE) --no-print-directory HANDOFF=$(X8_HANDOFF) HANDOFF_TOP=lpbk_top_x8 HANDOFF_TOP_SCRIPTS=flow/lpbk_top_x8 \
    HANDOFF_TOP_CONSTRAINTS=lpbk_top HANDOFF_TOP_BUILD=$(X8) HANDOFF_TOP_CONFIG=lpbk_top_x8 HANDOFF_NAME_lpbk_top_x8=lpbk_top_x8 \
    HANDOFF_TOP_LISTS_PARTITION=yes HANDOFF_FOREIGN_NAMES='$(X8_FOREIGN_NAMES)'

.PHONY: x8-handoff x8-top-views x8-check-handoff-sdc x8-check-handoff-names x8-check-handoff-names-bad

x8-handoff:
	$(x8_handoff_make) handoff

x8-top-views:
	$(x8_handoff_make) top-views

x8-check-handoff-sdc:
	$(x8_handoff_make) check-handoff-sdc

x8-check-handoff-names:
	$(x8_handoff_make) check-handoff-names

# The derivative's views with the func constraints at SS set on the x16 top, whose constraints the
# derivative shares, must be refused. The other views are links to the derivative's.
X8_NAMES_BAD = $(X8_HANDOFF)/check/names_bad
X8_BAD_SDC = lpbk_top_x8/sdc/lpbk_top_x8_func_SS.sdc

x8-check-handoff-names-bad: x8-check-handoff-names
	rm -rf $(X8_NAMES_BAD) $(X8_NAMES_BAD).log
	mkdir -p $(X8_NAMES_BAD)
	cp -rs $(abspath $(X8_HANDOFF)/lpbk_quad $(X8_HANDOFF)/lpbk_top_x8) $(X8_NAMES_BAD)
	rm $(X8_NAMES_BAD)/$(X8_BAD_SDC)
	sed -f tests/cases/handoff_x16_design.sed $(X8_HANDOFF)/$(X8_BAD_SDC) > $(X8_NAMES_BAD)/$(X8_BAD_SDC)
	! cmp -s $(X8_HANDOFF)/$(X8_BAD_SDC) $(X8_NAMES_BAD)/$(X8_BAD_SDC)
	! $(PYTHON) scripts/check_handoff_names.py $(X8_NAMES_BAD) --design lpbk_quad=lpbk_quad --design lpbk_top_x8=lpbk_top_x8 \
	    $(addprefix --foreign ,$(X8_FOREIGN_NAMES)) > $(X8_NAMES_BAD).log 2>&1
	grep -q '^FAIL .*/lpbk_top_x8_func_SS.sdc:[0-9]* carries the name lpbk_top: current_design lpbk_top$$' $(X8_NAMES_BAD).log
	grep -q '^FAIL .*/lpbk_top_x8_func_SS.sdc is set on the designs lpbk_top, not lpbk_top_x8$$' $(X8_NAMES_BAD).log
	@echo "derivative's constraints set on the x16 top refused as expected"
