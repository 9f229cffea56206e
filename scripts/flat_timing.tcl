set corner $::env(CORNER)
set mode $::env(MODE)
set top [expr {[info exists ::env(TOP_DESIGN)] ? $::env(TOP_DESIGN) : "lpbk_top"}]
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {u_quad0 u_quad1 u_quad2 u_quad3}}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/lpbk_top_${mode}.sdc"}]

foreach name {QUAD_NETLIST TOP_NETLIST QUAD_SPEF TOP_SPEF} {
  if {![file exists $::env($name)]} {
    puts "FAIL $name $::env($name) does not exist"
    exit 1
  }
}

source [file join [file dirname [info script]] corner_libraries.tcl]

# both levels, linked at the top
read_verilog $::env(QUAD_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top

# Each copy of the partition takes the partition's parasitics, so the list must name every copy.
set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == lpbk_quad"] {get_full_name $cell}]]
if {$copies ne [lsort $partitions]} {
  puts "FAIL the partitions of $top are $copies, the list names $partitions"
  exit 1
}

read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(QUAD_SPEF)
}

# A placed design has no clock tree yet, so its clocks stay ideal. A routed one has its trees: the
# constraints then count the port budgets from the registers' mean clock arrival, as sign-off does, and
# must know that before they are read.
if {![info exists ::env(IDEAL_CLOCKS)]} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {![info exists ::env(IDEAL_CLOCKS)]} {
  set_propagated_clock [all_clocks]
}

# The top's constraints cannot name the partition's ring macros, so their typical-only derate is added here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# summary
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
puts [format "flat %s %s%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner [expr {[info exists ::env(IDEAL_CLOCKS)] ? " (ideal clocks)" : ""}] $setup $setup_tns $hold $hold_tns]
set failed [expr {$setup < 0 || $hold < 0}]

# Paths through the nets that an ECO added keep the hold margin of the level's own sign-off.
if {[info exists ::env(NEW_NETS)]} {
  set new_nets [get_nets -quiet $::env(NEW_NETS)]
  if {![llength $new_nets]} {
    puts "FAIL no net $::env(NEW_NETS) in the top"
    exit 1
  }
  set margin $::env(HOLD_MARGIN_PS)
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -through $new_nets -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts "FAIL no $side path through the [llength $new_nets] new nets in $mode at $corner"
      set failed 1
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set start [get_full_name [get_property [lindex $ends 0] startpoint]]
    set end [get_full_name [get_property [lindex $ends 0] endpoint]]
    puts [format "flat %s %s new paths: %s %.1f ps, %s to %s" $mode $corner $side $slack $start $end]
    report_checks -through $new_nets -path_delay $delay -format full_clock_expanded -digits 1
    if {$slack < ($side eq "hold" ? $margin : 0)} {
      puts [format "FAIL %s slack of the new paths %.1f ps in %s at %s" $side $slack $mode $corner]
      set failed 1
    }
  }
}

if {$failed} {
  puts "FAIL flat timing of $mode at $corner"
  exit 1
}
puts "flat timing of $mode at $corner passes"
