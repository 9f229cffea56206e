set timing_mode shift
source constraints/g11/lpbk_quad_common.sdc
