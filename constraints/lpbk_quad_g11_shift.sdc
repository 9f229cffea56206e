set timing_mode shift
source constraints/lpbk_quad_g11_common.sdc
