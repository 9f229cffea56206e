set timing_mode shift
source constraints/lpbk_top_g11_common.sdc
