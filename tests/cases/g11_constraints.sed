# the released constraints turned into the 1.1 GHz grade's: core period, the bounds of one core
# period, the folder of the common file, and the partition's inside budget in its comment
s/^  set core_period 1000$/  set core_period 909/
s/set_max_delay 1000 /set_max_delay $core_period /
s%^source constraints/lpbk_\(quad\|top\)_common\.sdc$%source constraints/g11/lpbk_\1_common.sdc%
s/so 370 ps remain inside after uncertainty\. A PIPE output gets$/so 279 ps remain inside after uncertainty at the 909 ps period. A PIPE output gets/
# and in the top's shift and capture, no input delay on test_mode and ring_clk
/^set_output_delay {\*}\$ring_outside -min 0 \[get_ports ring_out\]$/,/^set test_inputs /{
/^set test_inputs \[get_ports {test_mode scan_en scan_in}\]$/c\
if {$timing_mode in {func mbist}} {\
  set test_inputs [get_ports {test_mode scan_en scan_in}]\
} else {\
  # test_mode is held by case analysis in shift and capture, and ring_clk below only reaches the deselected\
  # leg of the clock mux, so neither takes an input delay there. Both lie ahead of the ring registers' clock,\
  # and with a delay referenced to a ring register, which at_mean_arrival may pick, the timer's queries\
  # from a set of registers do not end.\
  set test_inputs [get_ports {scan_en scan_in}]\
}
}
s/^\(  # so they are timed like the other test pins\.\) ring_clk only reaches the deselected leg of the clock mux\.$/\1/
s/^\(  set tester_inputs \[get_ports {core_rst_n ring_rst_n mbist_start\) ring_clk}\]$/\1}]/
