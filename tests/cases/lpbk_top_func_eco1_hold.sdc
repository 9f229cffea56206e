set timing_mode func
source constraints/lpbk_top_common.sdc

# 50 ps of hold uncertainty at the drop flag's flop take its paths below the hold margin
set_clock_uncertainty -hold 50 [get_pins eco_spare_c07_sdfhx1_2/CLK]
