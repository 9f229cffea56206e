set timing_mode capture
source constraints/g11/lpbk_top_common.sdc
