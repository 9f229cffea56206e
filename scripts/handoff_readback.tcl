# A clean session on the hand-off files alone: the routed netlist, the extraction and the written
# constraints of one mode and corner, with the corner's libraries.
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# checks that sign-off times beside setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_parasitic_annotation -report_unannotated

# slack at each port, for comparison with the committed constraints
if {[info exists ::env(PORT_SLACKS)]} {
  set channel [open $::env(PORT_SLACKS) w]
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $channel "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  close $channel
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "readback %s %s %s setup %.4f hold %.4f" $design $mode $corner $setup $hold]
