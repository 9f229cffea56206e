set timing_mode capture
source constraints/lpbk_quad_g11_common.sdc
