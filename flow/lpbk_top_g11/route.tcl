source [file join [file dirname [info script]] .. lpbk_top setup.tcl]
source [file join [file dirname [info script]] .. common.tcl]

source [file join [file dirname [info script]] .. lpbk_top balance.tcl]
source [file join [file dirname [info script]] .. lpbk_top modes.tcl]
define_corners slow fast
set partition_views [dict create slow $::env(PARTITION_SLOW_LIB) fast $::env(PARTITION_FAST_LIB)]
set libraries [dict create]
foreach {corner tag} {slow SS fast FF} {
  dict set libraries $corner [concat [corner_libs $tag] [dict get $partition_views $corner]]
  foreach lib [dict get $libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $results_dir/clock.odb
set_wire_values
set_wire_rc -clock -layer M5

# port budgets against the built tree, in every mode
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes $libraries

# Any overflow stops the stage before detailed routing.
proc global_route_clean {report} {
  file delete $report
  global_route -congestion_report_file $report -verbose
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  if {$overflow > 0} {
    error "global route overflows on $overflow gcell edges, listed in $report"
  }
  puts "global route: no overflow"
}

# global route
# Partitions obstruct M1 to M5, so every wire over them runs on M6 and M7, clock trunks included.
# M6 and M7 carry no supply and keep their full capacity. In the central region the M5 straps' via
# stacks already block M2 to M4 where they stand, so the partition's uniform cuts on M2 and M4 left one
# track of overflow at each strap with real tracks free. Those two layers get smaller cuts here. With
# 0.15 on M2 one edge still overflowed, above the middle log macro. At the grade's period the row
# register's cells there stand denser, and 0.1 left that edge at 28 of 28 tracks, so M2 gets 0.05.
set clock_layers M4-M7
set route_adjustments {M2 0.05 M3 0.3 M4 0 M5 0.25 M6 0 M7 0}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route_clean $results_dir/route.congestion.rpt
estimate_parasitics -global_routing
scene_line global_route

# partition pins again on global routes
# Placement estimates read the trunk as M5, but it runs on M6 and M7, so on global routes the partitions
# come out early. Their pins get more buffers here, routed incrementally between rounds.
set crossings $results_dir/route.crossings.rpt
file delete $crossings
report_crossings $crossings global_route
proc estimate_incremental {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set pin_nets [get_nets -of_objects [lmap {name orientation} $partitions {get_pins $name/core_clk}]]
unset_dont_touch $pin_nets
global_route -start_incremental
set pads [pad_partition_pins estimate_incremental]
global_route -end_incremental
set_dont_touch $pads
set_dont_touch [get_nets -of_objects [concat [get_pins -of_objects $pads] \
  [lmap {name orientation} $partitions {get_pins $name/core_clk}]]]
estimate_parasitics -global_routing
puts "partition pin buffers added on global routes: [llength $pads]"
report_crossings $crossings balanced

# repair on global routes, then route again in full so that the overflow is counted anew
set hold_margin 10
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route_clean $results_dir/route.congestion.rpt
estimate_parasitics -global_routing
scene_line repaired
report_crossings $crossings repaired

set report $results_dir/route.global.timing.rpt
file delete $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# fill
# Decap cells go in before detailed routing, so that the router sees their metal. Every gap takes a
# filler of its neighbors' threshold voltage.
set fill_cells {}
foreach vt {R L SL} {
  foreach size {1 2 4 6 10} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement

# detailed route
# Any violation that it leaves stops the stage.
detailed_route -output_drc $results_dir/route.drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
set faults [check_wiring]
drt::check_drc -output_file $results_dir/route.check.rpt
set channel [open $results_dir/route.check.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "drc check: $markers markers"
report_design_area
if {$violations > 0 || $faults > 0 || $markers > 0} {
  error "routing left $violations violations, $faults wiring faults and $markers drc markers"
}

# The DEF and database are written before any extraction, which drops the router's patches. The ECO
# stage starts from them.
write_def $results_dir/route.def
save_stage route
