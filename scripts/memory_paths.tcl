set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set margin [expr {[info exists ::env(MARGIN_PS)] ? $::env(MARGIN_PS) : 40.0}]
set macro $::env(MACRO)

source [file join [file dirname [info script]] corner_libraries.tcl]
if {[info exists ::env(PARTITION_LIBS)]} {
  foreach lib $::env(PARTITION_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)

# A routed database is timed on its extracted parasitics with the tree in place, a placed one on
# estimates with ideal clocks.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  set parasitics "extracted, propagated clocks"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}

# worst setup slack at each data pin of each macro
set pins 0
set failures 0
set worst_in INF
set worst_out INF
set instances [get_cells -hierarchical -filter "ref_name == $macro"]
if {[info exists ::env(MACRO_COUNT)] && [llength $instances] != $::env(MACRO_COUNT)} {
  puts "FAIL [llength $instances] instances of $macro, the design has $::env(MACRO_COUNT)"
  exit 1
}
foreach inst $instances {
  set inst_in INF
  set inst_out INF
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
      continue
    }
    incr pins
    if {[get_property $pin direction] eq "input"} {
      set inst_in [expr {min($inst_in, $slack)}]
    } else {
      set inst_out [expr {min($inst_out, $slack)}]
    }
    if {$slack < $margin} {
      incr failures
      puts [format "FAIL %s setup slack %.1f ps" [get_full_name $pin] $slack]
    }
  }
  puts [format "%-32s into %8.1f ps  out of %8.1f ps" [get_full_name $inst] $inst_in $inst_out]
  set worst_in [expr {min($worst_in, $inst_in)}]
  set worst_out [expr {min($worst_out, $inst_out)}]
}

puts "memory paths of $macro in $::env(SDC_FILE) at $corner ($parasitics): $pins timed pins"
if {$pins == 0} {
  puts "FAIL no timed pin of $macro"
  exit 1
}
puts [format "worst setup slack into the macros %.1f ps, out of them %.1f ps, required %.1f ps" $worst_in $worst_out $margin]
if {$failures > 0} {
  puts "FAIL $failures macro pins below the margin"
  exit 1
}
puts "memory paths pass"
