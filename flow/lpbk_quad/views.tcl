source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common.tcl]

# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib [corner_libs [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set_wire_values

# The constraints leave out the input drivers for views, which would otherwise count the clock
# port's driver into every arc.
set ::timing_views 1

# The routed partition is timed on its extraction with the tree propagated, so that the view carries
# the insertion delay that the top's tree leads each partition pin by. A placed partition has no
# tree, and its views serve only the top's early checks.
set spef $::env(VIEW_SPEF)
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}

# The constraints as the timer holds them are kept beside the view, and must set no driving cell.
write_sdc -digits 6 $results_dir/${design}_$corner.sdc
set channel [open $results_dir/${design}_$corner.sdc]
set held [read $channel]
close $channel
if {[string first set_driving_cell $held] >= 0} {
  error "the constraints of the $corner view set a driving cell"
}

write_timing_model -library_name ${design}_$corner -cell_name $design $results_dir/${design}_$corner.lib
report_clock_latency -digits 1 > $results_dir/${design}_$corner.latency.rpt
report_checks -path_delay max -format end -group_path_count 5 > $results_dir/${design}_$corner.checks.rpt

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
}
