# core clock
if {$timing_mode in {func mbist}} {
  set core_period 909
} else {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# test_mode and scan_en are held at this mode's values, so that only the mode's own paths are timed.
set_case_analysis [expr {$timing_mode in {shift capture}}] [get_ports test_mode]
set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
# Timing views are written without drivers, because the clock port's driver would be counted into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# budgets
# The partition's registers are clocked together with the top's, because the top's trunk reaches the
# clock pin early by this partition's insertion delay. A top-facing pin gets 600 ps outside each way for the
# top's register and the trip over a neighbor, so 279 ps remain inside after uncertainty at the 909 ps period. A PIPE output gets
# the top's 350 ps plus 40 ps for the short wire and port buffer across the south strip. A PIPE input gets
# 460 ps, because the routed top spends up to about 105 ps at SS from its port to the partition pin, its
# port buffer and the hold buffers that its 0 ps minimum input delay asks for (flat timing, run 023).
# In shift and capture every pin gets the top's half shift period (5000 ps) plus 200 ps for its buffers and wires.
if {$timing_mode in {func mbist}} {
  set pipe_input_budget 460
  set pipe_output_budget 390
  set edge_budget 600
} else {
  set pipe_input_budget 5200
  set pipe_output_budget 5200
  set edge_budget 5200
}

# pipe receive and transmit
set pipe_inputs [get_ports {pipe_rx_data pipe_rx_data_valid pipe_rx_start_block pipe_rx_sync_header}]
set pipe_outputs [get_ports {pipe_tx_data pipe_tx_data_valid pipe_tx_start_block pipe_tx_sync_header}]
set_input_delay {*}$outside -max $pipe_input_budget $pipe_inputs
set_input_delay {*}$outside -min 0 $pipe_inputs
set_output_delay {*}$outside -max $pipe_output_budget $pipe_outputs
set_output_delay {*}$outside -min 0 $pipe_outputs

# schedule, configuration, register bus, records and mbist
set edge_inputs [get_ports {rst_n frame_* cfg_* reg_req_* mbist_run}]
set edge_outputs [get_ports {reg_rsp_* rec_* mbist_done}]
set_input_delay {*}$outside -max $edge_budget $edge_inputs
set_input_delay {*}$outside -min 0 $edge_inputs
set_output_delay {*}$outside -max $edge_budget $edge_outputs
set_output_delay {*}$outside -min 0 $edge_outputs

# test pins
set test_inputs [get_ports {test_mode scan_en scan_in}]
set test_outputs [get_ports scan_out]
set_input_delay {*}$outside -max $edge_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $edge_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
