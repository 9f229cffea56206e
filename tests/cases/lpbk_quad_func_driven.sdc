# the functional constraints with a driving cell that the views must refuse
source constraints/lpbk_quad_func.sdc
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_clk]
