# synthesis of the speed grade's levels, with the grade's constraints and script
G11_SYNTH_SCRIPT = tools/synth.tcl
G11_SYNTH_INPUTS = $(G11_SYNTH_SCRIPT) tools/synth.tcl tools/g11.mk tools/tools.mk $(SDC_HELPER_DIR)/sdc.tcl $(LIBERTY) $(MACRO_LIBERTY)

define synthesize_g11
rm -rf $(@D)
mkdir -p $(@D)
SYNTH_TOP=$(notdir $(basename $@)) SYNTH_OUT=$(@D) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
    SYNTH_LIBERTY="$(LIBERTY) $(MACRO_LIBERTY)" SYNTH_BLACKBOXES="$(BOXES)" SYNTH_PARAMETERS= SYNTH_THREADS=$(THREADS) \
    $(SYNTH) $(G11_SYNTH_SCRIPT) 2>&1 | tee $(@D)/synth.log
endef
