set timing_mode func
source constraints/g11/lpbk_top_common.sdc
