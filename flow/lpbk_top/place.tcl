source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common.tcl]

open_stage pdn
set_routing_layers -signal $signal_layers

# rough placement for the scan order
global_placement -skip_io -density $place_density
source $flow_dir/scan_stitch.tcl

# The scan enable is kept from timing-driven repair and gets its own tree after placement.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -timing_driven -density $place_density
source $flow_dir/scan_enable.tcl

# A pipe port and the partition pin it feeds stand one above the other, so its buffer lands in
# the south strip.
estimate_parasitics -placement
buffer_ports

# Inputs that feed only a partition have no load that timing knows until its view exists, and
# buffer_ports passes them over. Their buffers go in by hand, in the strip below the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_middle [expr {($buffer_strip / 2 + $core_margin) * $dbu}]
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pipe_rx_* $name]} {
    continue
  }
  set buffered 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set pin [$bterm getBBox]
    set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $name]] \
      -location [list $x [expr {$strip_middle / $dbu}]] -buffer_name pipe_input -net_name pipe_input
    incr added
  }
}
puts "pipe input buffers added: $added"

# test_mode is a constant in every mode, and the placement estimate gives a constant net no wire, so
# repair left it with all its loads across the die. Its case analysis is lifted for the repair, which
# then buffers it like any other net, and set again to the flow's func value.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement

report_stage_timing place
write_def $results_dir/placed.def
save_stage place
