set timing_mode capture
source constraints/lpbk_top_g11_common.sdc
