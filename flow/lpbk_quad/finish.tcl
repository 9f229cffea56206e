source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common.tcl]

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [corner_libs $tag] {
    read_liberty -corner $corner $lib
  }
}
read_db $results_dir/eco.odb
set_wire_values

# extraction, one file read into each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/final.spef
}

# constraints after the parasitics, so that the port budgets count from the routed tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report $results_dir/final.timing.rpt
file delete $report
set summary {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    append summary [format " %s %s %.1f/%.1f ps" $corner $check $worst $total]
  }
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
  report_clock_latency -scenes $corner -digits 1 >> $report
  report_clock_skew -scenes $corner -digits 1 >> $report
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
}
report_design_area >> $report
puts "extracted:$summary"
set channel [open $report a]
puts $channel "extracted:$summary"
close $channel
