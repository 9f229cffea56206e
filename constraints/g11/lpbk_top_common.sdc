# clocks
if {$timing_mode in {func mbist}} {
  set core_period 909
} else {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
if {$timing_mode in {func mbist}} {
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# test_mode and scan_en are held at this mode's values, so that only the mode's own paths are timed. With
# test_mode high the clock mux hands the ring domain to core_clk, which is why ring_clk is defined only in func and mbist.
set_case_analysis [expr {$timing_mode in {shift capture}}] [get_ports test_mode]
set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports scan_en]

# ring clock mux
if {$timing_mode in {func mbist}} {
  # The core_clk leg of the mux is cut in func and mbist. Case analysis already blocks it for timing, but
  # the timer's clock check would still see core_clk on every ring register.
  set_disable_timing -from A1 -to Y [get_cells u_ring.u_clock_mux.u_mux]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# drivers and loads
# Timing views are written without drivers, because the clock port's driver would be counted into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# budgets
# The pins of the north edge that have no budget of their own (test controls, scan and mbist_done) take the
# PIPE figure in func and mbist. That leaves about 250 ps of a partition's 600 ps for the wire across the top.
if {$timing_mode in {func mbist}} {
  set pipe_budget 350
  set ring_budget 4500
  set ring_outside [at_mean_arrival ring_clk]
  set test_budget 350
} else {
  set pipe_budget 5000
  set ring_budget 5000
  set ring_outside $outside
  set test_budget 5000
}

# pipe receive and transmit
set pipe_inputs [get_ports {pipe_rx_data pipe_rx_data_valid pipe_rx_start_block pipe_rx_sync_header}]
set pipe_outputs [get_ports {pipe_tx_data pipe_tx_data_valid pipe_tx_start_block pipe_tx_sync_header}]
set_input_delay {*}$outside -max $pipe_budget $pipe_inputs
set_input_delay {*}$outside -min 0 $pipe_inputs
set_output_delay {*}$outside -max $pipe_budget $pipe_outputs
set_output_delay {*}$outside -min 0 $pipe_outputs

# register ring
set_input_delay {*}$ring_outside -max $ring_budget [get_ports ring_in]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# test and mbist pins
if {$timing_mode in {func mbist}} {
  set test_inputs [get_ports {test_mode scan_en scan_in}]
} else {
  # test_mode is held by case analysis in shift and capture, and ring_clk below only reaches the deselected
  # leg of the clock mux, so neither takes an input delay there. Both lie ahead of the ring registers' clock,
  # and with a delay referenced to a ring register, which at_mean_arrival may pick, the timer's queries
  # from a set of registers do not end.
  set test_inputs [get_ports {scan_en scan_in}]
}
set test_outputs [get_ports {scan_out mbist_done}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# asynchronous inputs
set async_inputs [get_ports {core_rst_n ring_rst_n mbist_start}]
if {$timing_mode in {func mbist}} {
  # The zero delays give the timer a start only. The bound comes from set_max_delay below.
  set_input_delay 0 -clock core_clk [get_ports {core_rst_n mbist_start}]
  set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
  # The resets assert asynchronously and mbist_start enters a synchronizer. Each is bounded to one core
  # period from its pin, so that every synchronizer sees an edge within the same cycle.
  set_max_delay $core_period -ignore_clock_latency -from $async_inputs
  # These pins have no clock to hold against.
  set_false_path -hold -from $async_inputs
} else {
  # In test mode the reset synchronizers are bypassed and the tester drives these pins on the shift clock,
  # so they are timed like the other test pins.
  set tester_inputs [get_ports {core_rst_n ring_rst_n mbist_start}]
  set_input_delay {*}$outside -max $test_budget $tester_inputs
  set_input_delay {*}$outside -min 0 $tester_inputs
}

# clock crossings
if {$timing_mode in {func mbist}} {
  # Register requests cross by a four-phase handshake whose address and data stay stable while the request is
  # synchronized. Both directions are bounded to one core period, so that held bits settle before use.
  # The same bounds take any end of a top scan chain that lies in the ring domain, such as scan_in[24]
  # into a ring register's SI. Such paths carry no data here, but the scan cell's SI check has an arc
  # without a condition, so they stay timed with their ports' reference latency.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # Hold between asynchronous clocks has no meaning, and the synchronizers cover metastability.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
}
