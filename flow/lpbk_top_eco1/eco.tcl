source [file join [file dirname [info script]] .. lpbk_top setup.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/eco_stage.tcl

# ECO 1 on the top as released: metal-only, so no cell is added, moved or resized and fill stays
define_corners slow fast
set partition_views [dict create slow $::env(PARTITION_SLOW_LIB) fast $::env(PARTITION_FAST_LIB)]
foreach {corner tag} {slow SS fast FF} {
  foreach lib [concat [corner_libs $tag] [dict get $partition_views $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BASE_DB)
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M4-M7

# change lists, in order
set before [eco_snapshot]
global_route -start_incremental
foreach change $::env(ECO_CHANGES) {
  puts "change list $change"
  source $change
}
check_placement
global_route -end_incremental

detailed_route -output_drc $results_dir/eco.drc.rpt -verbose 1
eco_route_check $results_dir
eco_changes_report $before $results_dir/eco.changes.rpt
report_design_area

write_def $results_dir/final.def
write_verilog $results_dir/final.v
save_stage eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $results_dir/eco.spef
