# Clock-to-output delay of one port on the routed level, timed as its views are written: one corner,
# the extraction given, no driving cell and the tree propagated.
set design $::env(DESIGN)
set corner $::env(CORNER)
set port $::env(PORT)

source [file join [file dirname [info script]] corner_libraries.tcl]
if {[info exists ::env(PARTITION_LIB)]} {
  read_liberty $::env(PARTITION_LIB)
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

foreach side {max min} {
  foreach edge {rise fall} {
    report_checks -path_delay ${side}_$edge -to [get_ports $port] -format full_clock_expanded -digits 3
    set arrival [get_property [get_ports $port] arrival_${side}_$edge]
    if {![string is double -strict $arrival]} {
      puts "FAIL no $side $edge arrival at $port"
      exit 1
    }
    puts [format "arc %s %s %s %s %s %.3f" $design $corner $port $side $edge $arrival]
  }
}
