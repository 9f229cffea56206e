source [file join [file dirname [info script]] .. lpbk_top setup.tcl]
source [file join [file dirname [info script]] .. common.tcl]

# ECO 1's own paths, into the flag and through its read, at both corners on the extracted layout
define_corners slow fast
set partition_views [dict create slow $::env(PARTITION_SLOW_LIB) fast $::env(PARTITION_FAST_LIB)]
foreach {corner tag} {slow SS fast FF} {
  foreach lib [concat [corner_libs $tag] [dict get $partition_views $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $results_dir/eco.odb
set_wire_values
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set flag [get_pins -of_objects [get_nets eco1_dropped_next_n] -filter "direction == input"]
set status [get_nets eco1_status_bit]
set report $results_dir/eco1.paths.rpt
file delete $report
set summary {}
foreach {corner side} {slow max slow min fast max fast min} {
  foreach {name through} [list flag [list -to $flag] status [list -through $status]] {
    report_checks -path_delay $side -scenes $corner {*}$through -digits 1 >> $report
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner {*}$through] 0]
    if {$path eq ""} {
      error "no $side path of $name at $corner"
    }
    append summary [format " %s %s %s %.1f ps" $name $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {[$path slack] * 1e12}]]
  }
}
set line "eco1 paths:$summary"
puts $line
set channel [open $report a]
puts $channel $line
close $channel
