set_units -time ps -capacitance fF
create_clock -name core_clk -period 1000.000000 [get_ports {core_clk}]
source /opt/signoff/sdc.tcl
set_input_delay 600.000000 -clock [get_clocks {core_clk}] -max [get_ports {rst_n}]
