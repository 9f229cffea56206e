set timing_mode func
source constraints/lpbk_quad_g11_common.sdc
