set timing_mode func
source constraints/g11/lpbk_quad_common.sdc
