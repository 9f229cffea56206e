# steps that both levels' ECO stages share

# placement of every cell but fill, and a wire signature of every net
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] {}
    } else {
      dict set wires [$net getName] [list [$wire getLength] [[$wire getBBox] ll] [[$wire getBBox] ur]]
    }
  }
  return [list $cells $wires]
}

# what the change lists and the router did, against the snapshot before them
proc eco_changes_report {before report} {
  lassign $before cells_before wires_before
  lassign [eco_snapshot] cells_after wires_after
  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend added "$name [lindex $entry 0]"
      continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {$master ne [lindex $entry 0]} {
      lappend resized "$name $master -> [lindex $entry 0]"
    }
    if {$location ne [lindex $entry 1] || $orient ne [lindex $entry 2]} {
      lappend moved "$name $location $orient -> [lindex $entry 1] [lindex $entry 2]"
    }
  }
  dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend removed "$name [lindex $entry 0]"
    }
  }
  set new_nets {}
  set rerouted {}
  dict for {name signature} $wires_after {
    if {![dict exists $wires_before $name]} {
      lappend new_nets $name
    } elseif {[dict get $wires_before $name] ne $signature} {
      lappend rerouted $name
    }
  }
  set summary [format "cells added %d, removed %d, resized %d, moved %d; nets added %d, rerouted %d" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $new_nets] [llength $rerouted]]
  set channel [open $report w]
  puts $channel "eco: $summary"
  foreach {title items} [list "cells added" $added "cells removed" $removed "cells resized" $resized \
    "cells moved" $moved "nets added" $new_nets "nets rerouted" $rerouted] {
    puts $channel ""
    puts $channel "$title: [llength $items]"
    foreach item $items {
      puts $channel "  $item"
    }
  }
  close $channel
  puts "eco: $summary"
}

# Any violation that detailed routing leaves stops the stage, as in the route stage.
proc eco_route_check {results_dir} {
  set violations [detailed_route_num_drvs]
  puts "detailed route: $violations violations"
  set faults [check_wiring]
  drt::check_drc -output_file $results_dir/eco.check.rpt
  set channel [open $results_dir/eco.check.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "drc check: $markers markers"
  if {$violations > 0 || $faults > 0 || $markers > 0} {
    error "eco routing left $violations violations, $faults wiring faults and $markers drc markers"
  }
}
