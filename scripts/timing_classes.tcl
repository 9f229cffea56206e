set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set top [expr {[info exists ::env(TOP_DESIGN)] ? $::env(TOP_DESIGN) : "lpbk_top"}]
set macro_masters {fakeram_256x64 fakeram7_256x256 lpbk_quad}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# the top's role is taken by lpbk_top or by the top that TOP_DESIGN names
switch $level {
  lpbk_quad { set role quad }
  flat { set role flat }
  default { set role [expr {$level eq $top ? "top" : ""}] }
}
switch $role {
  quad { set inputs {QUAD_NETLIST QUAD_SPEF} }
  top { set inputs {TOP_NETLIST TOP_SPEF PARTITION_LIB PARTITION_LEF} }
  flat { set inputs {QUAD_NETLIST TOP_NETLIST QUAD_SPEF TOP_SPEF} }
  default { fail "unknown level $level" }
}
if {$level ne "flat"} {
  lappend inputs SIGNOFF_REPORT
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] does not exist"
  }
}
set sdc_level [expr {$role eq "quad" ? "lpbk_quad" : "lpbk_top"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${sdc_level}_${mode}.sdc"}]

# views
# at_mean_arrival leaves the layout's macros out of the mean clock arrival, and finds them in the
# database, so a level is timed with its LEFs read, as sign-off times it.
if {[info commands read_lef] ne ""} {
  set_thread_count 2
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_256x256.lef
  if {$role eq "top"} {
    read_lef $::env(PARTITION_LEF)
  }
}
source [file join [file dirname [info script]] corner_libraries.tcl]
if {$role eq "top"} {
  read_liberty $::env(PARTITION_LIB)
}

# netlists and parasitics
switch $role {
  quad {
    read_verilog $::env(QUAD_NETLIST)
    link_design lpbk_quad
    set spefs [list {} $::env(QUAD_SPEF)]
  }
  top {
    read_verilog $::env(TOP_NETLIST)
    link_design $top
    set spefs [list {} $::env(TOP_SPEF)]
  }
  flat {
    read_verilog $::env(QUAD_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design $top
    set spefs [list {} $::env(TOP_SPEF)]
  }
}
set partitions [get_cells -quiet -filter "ref_name == lpbk_quad"]
if {$level ne "lpbk_quad" && ![llength $partitions]} {
  fail "no lpbk_quad instance in $level"
}
if {$level eq "flat"} {
  foreach partition $partitions {
    lappend spefs [get_full_name $partition] $::env(QUAD_SPEF)
  }
}
proc read_parasitics {} {
  foreach {path spef} $::spefs {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}
read_parasitics
# Drivers whose nets have no load carry no parasitics, and sign-off does not count them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set counts [lsearch -all -regexp $annotation {^Found \d+ }]
if {[llength $counts] != 2} {
  fail "cannot read the parasitic annotation"
}
set bare 0
foreach line [lrange $annotation [lindex $counts 0]+1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set own_ports 0
  if {$driver eq "" && [get_ports -quiet $name] ne ""} {
    set driver [sta::get_port_pin_error port [get_ports $name]]
    set own_ports 1
  }
  if {$driver eq ""} {
    incr bare
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [expr {[llength [get_ports -quiet -of_objects $net]] - $own_ports}]
  if {$loads > 0} {
    incr bare
  }
}
if {$bare} {
  fail "$bare loaded drivers have no parasitics"
}

# constraints, as sign-off reads them
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
if {$level eq "flat"} {
  # the top's constraints cannot name the partition's ring macros
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}
# Sign-off reads the parasitics again once the constraints are in, and so does this run.
read_parasitics

# groupings
proc ports {args} {
  set found {}
  foreach pattern $args {
    set found [concat $found [get_ports -quiet $pattern]]
  }
  return $found
}

proc macros {master} {
  get_cells -quiet -hierarchical -filter "ref_name == $master"
}

proc registers {clock} {
  if {[get_clocks -quiet $clock] eq ""} {
    return {}
  }
  set found {}
  foreach cell [all_registers -cells -edge_triggered -clock $clock] {
    if {[get_property $cell ref_name] ni $::macro_masters} {
      lappend found $cell
    }
  }
  return $found
}

proc clocks {name} {
  get_clocks -quiet $name
}

# Each class names what it needs, for the line of a level or mode that has none.
set core [registers core_clk]
set ring [registers ring_clk]
set rings [macros fakeram_256x64]
set logs [macros fakeram7_256x256]
set partition_inputs {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition] {
    if {[get_property $pin direction] eq "input"} {
      lappend partition_inputs $pin
    }
  }
}
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match pipe_rx_* [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set other_outputs {}
foreach port [all_outputs] {
  if {![string match pipe_tx_* [get_full_name $port]]} {
    lappend other_outputs $port
  }
}

set classes {}
proc class {name needs args} {
  lappend ::classes [list $name $needs $args]
}
if {$level ne "flat"} {
  class core_registers core_clk -from $core -to $core
  class ring_registers ring_clk -from $ring -to $ring
  class core_to_ring ring_clk -from [clocks core_clk] -to [clocks ring_clk]
  class ring_to_core ring_clk -from [clocks ring_clk] -to [clocks core_clk]
  class core_to_ring_registers ring_clk -from $core -to $ring
  class ring_to_core_registers ring_clk -from $ring -to $core
  class pipe_in pipe_rx_* -from [ports pipe_rx_*]
  class pipe_out pipe_tx_* -to [ports pipe_tx_*]
  class into_rings fakeram_256x64 -to $rings
  class out_of_rings fakeram_256x64 -from $rings
  class into_logs fakeram7_256x256 -to $logs
  class out_of_logs fakeram7_256x256 -from $logs
  class ring_in ring_in -from [ports ring_in*]
  class ring_out ring_out -to [ports ring_out*]
  class resets "a reset port" -from [ports rst_n core_rst_n ring_rst_n]
  class schedule_config "frame_* or cfg_*" -from [ports frame_* cfg_*]
  class reg_req reg_req_* -from [ports reg_req_*]
  class reg_rsp reg_rsp_* -to [ports reg_rsp_*]
  class records rec_* -to [ports rec_*]
  class mbist_start "mbist_start or mbist_run" -from [ports mbist_start mbist_run]
  class mbist_done mbist_done -to [ports mbist_done]
  class scan_in scan_in -from [ports scan_in*]
  class scan_out scan_out -to [ports scan_out*]
  class scan_en scan_en -from [ports scan_en]
  class test_mode test_mode -from [ports test_mode]
  class other_inputs "input besides PIPE" -from $other_inputs
  class other_outputs "output besides PIPE" -to $other_outputs
  class into_partitions lpbk_quad -to $partition_inputs
  class out_of_partitions lpbk_quad -from $partitions
  class registers_to_partitions lpbk_quad -from [concat $core $ring] -to $partition_inputs
  class partitions_to_registers lpbk_quad -from $partitions -to [concat $core $ring]
}

# The same crossings of the partition's edge at every level: through the partition's pins at the top and
# flat, and from or to the partition's own ports.
proc edge {name direction args} {
  if {$::level eq "lpbk_quad"} {
    class edge_$name [join $args " or "] [expr {$direction eq "in" ? "-from" : "-to"}] [ports {*}$args]
    return
  }
  set pins {}
  foreach partition $::partitions {
    foreach pattern $args {
      set pins [concat $pins [get_pins -quiet [get_full_name $partition]/$pattern]]
    }
  }
  class edge_$name lpbk_quad -through $pins
}
edge pipe_rx in pipe_rx_*
edge pipe_tx out pipe_tx_*
edge records out rec_*
edge reg_req in reg_req_*
edge reg_rsp out reg_rsp_*
edge schedule_config in rst_n frame_* cfg_*
edge mbist_run in mbist_run
edge mbist_done out mbist_done
edge scan_in in scan_in*
edge scan_out out scan_out*

if {[info exists ::env(CLASSES)]} {
  set chosen {}
  foreach class $classes {
    if {[lindex $class 0] in $::env(CLASSES)} {
      lappend chosen $class
    }
  }
  set classes $chosen
}

# worst path of each class
proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

proc held {ports} {
  set values {}
  foreach port $ports {
    # registers, macros and clocks carry no case value of their own
    if {![string match *_p_Port $port]} {
      return ""
    }
    if {[catch {sta::pin_sim_logic_value [sta::get_port_pin_error port $port]} value] || $value ni {0 1}} {
      return ""
    }
    lappend values $value
  }
  lsort -unique $values
}

proc no_path {needs grouping} {
  foreach {option objects} $grouping {
    if {![llength $objects]} {
      return "no $needs"
    }
  }
  if {[lindex $grouping 0] eq "-from"} {
    set value [held [lindex $grouping 1]]
    if {$value ne ""} {
      return "held at $value by case analysis"
    }
  }
  return "no timed path"
}

file mkdir [file dirname $out]
set summary [open $out.summary w]
set report $out.rpt
close [open $report w]
set options {-format full_clock_expanded -fields {slew cap fanout} -digits 2}
sta::parse_report_path_options report_checks options full 0
set failures 0

foreach side {setup hold} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set overall [ps [sta::worst_slack_cmd $delay]]
  set least INF
  foreach class $classes {
    lassign $class name needs grouping
    set ends {}
    set reason [no_path $needs $grouping]
    if {$reason ne "no $needs"} {
      set ends [find_timing_paths {*}$grouping -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    }
    if {![llength $ends]} {
      puts $summary [join [list $level $mode $corner $side $name "no path" $reason ""] \t]
      puts [format "%-9s %-7s %-2s %-5s %-22s no path (%s)" $level $mode $corner $side $name $reason]
      continue
    }
    set worst [lindex $ends 0]
    set slack [ps [$worst slack]]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set least [expr {min($least, $slack)}]
    puts $summary [join [list $level $mode $corner $side $name $slack $start $end] \t]
    puts [format "%-9s %-7s %-2s %-5s %-22s %9s ps  %s to %s" $level $mode $corner $side $name $slack $start $end]
    sta::redirect_file_append_begin $report
    puts "class $name, $side, $mode, $corner"
    sta::report_path_ends [list $worst]
    sta::redirect_file_end
    if {$slack < 0} {
      incr failures
    }
  }
  puts $summary [join [list $level $mode $corner $side all_paths $overall "" ""] \t]
  puts [format "%-9s %-7s %-2s %-5s %-22s %9s ps" $level $mode $corner $side all_paths $overall]
  if {$overall < 0} {
    incr failures
  }

  # Every path belongs to some class, so the classes' least slack is the level's own.
  if {$level ne "flat" && abs($least - $overall) > 0.005} {
    puts "FAIL the worst $side path of $level in $mode at $corner ($overall ps) lies outside every class (least $least ps)"
    incr failures
  }

  # agreement with sign-off's figure of this mode and corner
  if {$level ne "flat"} {
    package require json
    set file [open $::env(SIGNOFF_REPORT)]
    set figures [dict get [json::json2dict [read $file]] figures]
    close $file
    set key ${side}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $key]} {
      fail "$::env(SIGNOFF_REPORT) has no figure $key"
    }
    set signoff [expr {[dict get $figures $key] * 1000.0}]
    set apart [expr {abs($least - $signoff)}]
    puts [format "%s %s %s %s: classes %.2f ps, sign-off %.2f ps, %.2f ps apart" $level $mode $corner $side $least $signoff $apart]
    if {$apart > 1.0} {
      puts [format "FAIL %s slack of %s in %s at %s differs from sign-off by %.2f ps" $side $level $mode $corner $apart]
      incr failures
    }
  }
}
close $summary

if {$failures} {
  fail "$failures findings in $level $mode $corner"
}
puts "timing classes of $level in $mode at $corner pass"
