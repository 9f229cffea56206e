source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common.tcl]

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [corner_libs $tag] {
    read_liberty -corner $corner $lib
  }
}
read_db $results_dir/clock.odb
set_wire_values
set_wire_rc -clock -layer M5

# port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc report_corners {stage} {
  set line "$stage:"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      append line [format " %s %s %.1f/%.1f ps" $corner $check $worst $total]
    }
  }
  puts $line
}

# The router passes a route that overflows the adjusted capacity where real tracks are free. Any
# overflow stops the stage here, before detailed routing.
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
# M2 carries most pin access under the M1 rails, so it gets the largest cut.
set clock_trunk_layers M4-M5
set route_adjustments {M2 0.4 M3 0.3 M4 0.1 M5 0.25}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route_clean $results_dir/route.congestion.rpt
estimate_parasitics -global_routing
report_corners global_route

# scan enable tree
# The tree is held from repairs since placement, but its top net spans the partition and its routed
# slew passes the limit at the far buffers. Its nets are freed for one electrical repair and held
# again. The buffers stay held, because the repair otherwise sized the top net's driver down from
# BUFx12f to BUFx2 behind the buffers that it added, and the routed slew then read 0.35 ns.
set enable_cells [get_cells scan_enable*]
set enable_nets [get_nets -of_objects [get_pins -of_objects $enable_cells -filter "direction == output"]]
unset_dont_touch $enable_nets
repair_design -slew_margin 10
set enable_cells [get_cells scan_enable*]
set_dont_touch $enable_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $enable_cells -filter "direction == output"]]

# repair on global routes, then route again in full so that the overflow is counted anew
set hold_margin 10
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route_clean $results_dir/route.congestion.rpt
estimate_parasitics -global_routing
report_corners repaired

set report $results_dir/route.global.timing.rpt
file delete $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# fill
# Decap cells go in before detailed routing, so that the router sees their metal.
# Each gap takes a filler of its neighbors' threshold voltage, so all three flavors are offered.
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
