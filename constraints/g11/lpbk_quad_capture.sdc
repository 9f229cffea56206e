set timing_mode capture
source constraints/g11/lpbk_quad_common.sdc
