set timing_mode shift
source constraints/g11/lpbk_top_common.sdc
