# One mode at one corner on the routed level, set up as sign-off times it: the layout from its DEF,
# the extraction that sign-off timed, propagated clocks and the committed constraints read from the
# project's root. The constraints are then written back with every value resolved.
set design $::env(DESIGN)
# the design name that the hand-off views carry, which a speed grade gives its own
set name [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : $design}]
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The constraints ask for clock arrivals before the extraction holds their loads, so it is read again.
read_spef $::env(HANDOFF_SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# slack at each port, to compare port paths with the read-back
if {[info exists ::env(PORT_SLACKS)]} {
  set channel [open $::env(PORT_SLACKS) w]
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $channel "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  close $channel
}

set written $output.timer
write_sdc -digits 6 $written

# clock arrival at a reference register
proc reference_arrival {pin_name clock side} {
  set pin [get_pins $pin_name]
  set clocks [lmap found [get_property $pin clocks] { get_name $found }]
  if {$clocks ne [list $clock]} {
    error "reference pin $pin_name is reached by {$clocks}, not by $clock alone"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "no $side arrival at reference pin $pin_name"
  }
  return $arrival
}

# port delays as plain numbers
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+?)\}\] (\[get_ports .*\])$}
set references {}
set converted 0
set lines {}
set channel [open $written]
foreach line [split [read $channel] \n] {
  if {[string match "create_clock*-waveform*" $line]} {
    error "clock with a waveform of its own: $line"
  }
  if {[regexp {^current_design } $line]} {
    lappend lines "current_design $name"
    continue
  }
  if {[string first -reference_pin $line] < 0} {
    lappend lines $line
    continue
  }
  if {![regexp $pattern $line -> command value clock side pin ports]} {
    error "port delay not understood: $line"
  }
  # The timer takes the reference register's late arrival for a maximum delay and its early arrival
  # for a minimum delay, for outputs too, and gives such an output no clock reconvergence credit.
  set arrival [reference_arrival $pin $clock $side]
  set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
  dict set references $clock $pin 1
  lappend lines [format "%s %.6f -clock \[get_clocks {%s}\] -%s -add_delay %s" $command $value $clock $side $ports]
  incr converted
}
close $channel
file delete $written
if {$converted == 0} {
  error "no port delay with a reference pin in the constraints of $mode"
}

set channel [open $output w]
puts $channel "# $name, mode $mode, corner $corner"
puts $channel "# Written from [file tail $::env(SDC_FILE)] on the routed level and its extraction at $corner by scripts/handoff_sdc.tcl."
puts $channel "# Port delays count from each clock's mean arrival at the registers at $corner:"
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    puts $channel [format "#   %s at %s, early %.3f ps, late %.3f ps" $clock $pin \
      [reference_arrival $pin $clock min] [reference_arrival $pin $clock max]]
  }
}
puts $channel "set_units -time ps -capacitance fF"
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
foreach line $lines {
  if {[string match "#*" $line] || $line eq ""} continue
  puts $channel $line
}
close $channel
puts "wrote $output: $converted port delays from [dict size $references] clocks"
