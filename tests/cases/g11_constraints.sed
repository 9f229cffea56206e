# the released constraints turned into the 1.1 GHz grade's: core period, the bounds of one core
# period, the folder of the common file, and the partition's inside budget in its comment
s/^  set core_period 1000$/  set core_period 909/
s/set_max_delay 1000 /set_max_delay $core_period /
s%^source constraints/lpbk_\(quad\|top\)_common\.sdc$%source constraints/g11/lpbk_\1_common.sdc%
s/so 370 ps remain inside after uncertainty\. A PIPE output gets$/so 279 ps remain inside after uncertainty at the 909 ps period. A PIPE output gets/
# and in the top's shift and capture, the mean arrival measured without the ring registers
/^# ring clock mux$/,/^set outside \[at_mean_arrival core_clk\]$/{
/^set outside \[at_mean_arrival core_clk\]$/c\
if {$timing_mode in {shift capture}} {\
  # The ring registers reach core_clk only through the test clock mux, whose select is the test_mode port.\
  # With a reference pin behind it, the timer's queries from a set of registers did not finish, so the mux's\
  # core_clk leg is cut while the mean is measured, which leaves the ring registers out of it.\
  set_disable_timing -from A1 -to Y [get_cells u_ring.u_clock_mux.u_mux]\
  set outside [at_mean_arrival core_clk]\
  unset_disable_timing -from A1 -to Y [get_cells u_ring.u_clock_mux.u_mux]\
} else {\
  set outside [at_mean_arrival core_clk]\
}
}
