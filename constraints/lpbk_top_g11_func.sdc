set timing_mode func
source constraints/lpbk_top_g11_common.sdc
