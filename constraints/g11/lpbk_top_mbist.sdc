set timing_mode mbist
# memory BIST runs at speed with the clocks and budgets of func, which already times the collars' BIST paths
source constraints/g11/lpbk_top_common.sdc
