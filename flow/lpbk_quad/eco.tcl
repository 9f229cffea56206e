source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/eco_stage.tcl
source $flow_dir/spares.tcl

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [corner_libs $tag] {
    read_liberty -corner $corner $lib
  }
}
read_db $results_dir/route.odb
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M4-M5

# change lists, in order
set before [eco_snapshot]
global_route -start_incremental
foreach change $::env(ECO_CHANGES) {
  puts "change list $change"
  source $change
}

# fill the gaps that the changes left, before routing, as in the route stage
set fill_cells {}
foreach vt {R L SL} {
  foreach size {1 2 4 6 10} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
global_route -end_incremental

# detailed route of what the changes touched
detailed_route -output_drc $results_dir/eco.drc.rpt -verbose 1
eco_route_check $results_dir
eco_changes_report $before $results_dir/eco.changes.rpt
report_design_area

# outputs before extraction, which drops the router's patches
write_def $results_dir/final.def
write_verilog $results_dir/final.v
save_stage eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco.spef
