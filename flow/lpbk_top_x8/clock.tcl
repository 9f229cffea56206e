source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common.tcl]

# slow and fast corners, each with its own partition view
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] modes.tcl]
define_corners slow fast
set partition_views [dict create slow $::env(PARTITION_SLOW_LIB) fast $::env(PARTITION_FAST_LIB)]
set libraries [dict create]
foreach {corner tag} {slow SS fast FF} {
  dict set libraries $corner [concat [corner_libs $tag] [dict get $partition_views $corner]]
  foreach lib [dict get $libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $results_dir/place.odb
read_sdc $::env(SDC_FILE)
set_wire_values

# Trunks cross the partitions on M6 and M7, so clock nets may use them. Clock wires are estimated on M5,
# whose resistance is about a third of the platform's clock estimate.
set clock_layers M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition clock pins wait for their trunks
set partition_pins [partition_pins]
foreach iterm $partition_pins {
  $iterm disconnect
}

# register tree
# The log macros are sinks of the register tree. The ring registers behind the clock mux in u_ring are
# taken as core_clk sinks through the mux's test leg, so their branch is balanced with the core's for
# shift, and ring_clk reaches the mux through a buffer of its own.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 30
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $results_dir/clock.cts.rpt

proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# trunk
# One root at the clock port feeds a buffer in each channel beside the central region, which drives the
# pin of the partition on that side.
set port_net [[$block findBTerm core_clk] getNet]
set port_x [expr {double([[[$block findBTerm core_clk] getBBox] xMin]) / $dbu}]
set strip_y [expr {$core_margin + $buffer_strip / 2}]
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_cells {}

proc trunk_buffer {pins x y name} {
  set buffer [insert_buffer -buffer_cell $::trunk_cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name -load_pins_on_diff_nets]
  lappend ::trunk_cells $buffer
  return $buffer
}

# partition pins join the port net, then the buffers go in between from the pins upward
foreach iterm $partition_pins {
  $iterm connect $port_net
}
set branch_inputs {}
foreach {name orientation} $partitions iterm $partition_pins {
  lassign [place_of $iterm] x y
  set step [expr {$x < $port_x ? 2.7 : -2.7}]
  set buffer [trunk_buffer [list [sta::db_to_sta_pin $iterm]] [expr {$x + $step}] $y clock_trunk_$name]
  lappend branch_inputs [get_pins [get_full_name $buffer]/A]
}
trunk_buffer $branch_inputs $port_x $strip_y clock_trunk_root
estimate_parasitics -placement

# balance
# The partition pins must lead the top's registers by the partition's insertion delay. The register
# tree first waits behind buffers at the port until no partition is later than that, then the early
# pins get buffers of their own. The mean register arrival is read from the built tree.
set ::clock_tree_built 1
set balance_tolerance 5.0
set tree_feed {}
foreach iterm [$port_net getITerms] {
  if {![string match clock_trunk* [[$iterm getInst] getName]]} {
    lappend tree_feed [sta::db_to_sta_pin $iterm]
  }
}
set tree_delays 0
while {[tcl::mathfunc::max {*}[dict values [set offsets [crossing_offsets]]]] > $balance_tolerance} {
  set buffer [insert_buffer -buffer_cell $balance_cell -load_pins $tree_feed -location [list $port_x $strip_y] \
    -buffer_name clock_tree_delay -net_name clock_tree_delay -load_pins_on_diff_nets]
  lappend trunk_cells $buffer
  set tree_feed [get_pins [get_full_name $buffer]/A]
  if {[incr tree_delays] > 30} {
    error "the register tree still trails a partition after 30 delay buffers: $offsets"
  }
  estimate_parasitics -placement
}
set pads [pad_partition_pins {estimate_parasitics -placement}]
lappend trunk_cells {*}$pads
puts "clock balance: $tree_delays delay buffers ahead of the register tree, [llength $pads] at partition pins"

# repairs leave the trunk alone
set trunk_nets [get_nets -of_objects [get_pins -of_objects $trunk_cells -filter "direction == output"]]
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets

# latency, skew and limits of the trees
proc report_tree {file stage} {
  file delete $file
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $file
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
    report_clock_skew -hold -scenes $corner -digits 1 >> $file
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::log_master" *] -filter "name == clk"] {
      set channel [open $file a]
      puts $channel [format "%s %s %.1f" $corner [get_full_name $pin] [pin_arrival $pin $corner]]
      close $channel
    }
  }
  report_crossings $file $stage
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
}
report_tree $results_dir/clock.tree.rpt tree

# port budgets against the built tree, in every mode
read_modes $libraries
estimate_parasitics -placement
scene_line budgets

# setup, then hold with margin
# Hold is repaired with 10 ps in hand in every scene, as in the partition, because flat timing reads
# hold a few ps worse than the views do.
set hold_margin 10
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
scene_line repaired
report_tree $results_dir/clock.repaired.rpt repaired

set report $results_dir/clock.timing.rpt
file delete $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
}
report_design_area >> $report
save_stage clock
