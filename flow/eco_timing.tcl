source [file join [file dirname [info script]] $::env(DESIGN) setup.tcl]
source [file join [file dirname [info script]] common.tcl]

# The ECO stage's extracted timing of one mode at both corners, one session a mode as in sign-off.
set mode $::env(MODE)
define_corners slow fast
set partition_views [dict create slow [expr {[info exists ::env(PARTITION_SLOW_LIB)] ? $::env(PARTITION_SLOW_LIB) : ""}] \
  fast [expr {[info exists ::env(PARTITION_FAST_LIB)] ? $::env(PARTITION_FAST_LIB) : ""}]]
foreach {corner tag} {slow SS fast FF} {
  foreach lib [concat [corner_libs $tag] [dict get $partition_views $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $results_dir/eco.odb
set_wire_values
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

set report $results_dir/eco.$mode.timing.rpt
file delete $report
set summary {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    append summary [format " %s %s %.1f/%.1f ps" $corner $check $worst $total]
  }
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
}
set line "eco $mode:$summary"
puts $line
set channel [open $report a]
puts $channel $line
close $channel
