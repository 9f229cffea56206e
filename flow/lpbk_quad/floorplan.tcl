source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set_wire_values

# scan flops first, so that the core is sized for them
source $flow_dir/scan_swap.tcl

# core from cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set rings {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $ring_master} {
      lappend rings $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set lanes [llength $rings]
if {$lanes != 4} {
  error "expected four $ring_master macros, found $lanes"
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%% (target %.0f%%)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}] [expr {100 * $utilization}]]

# rings, one a lane column, pin edge toward the lane logic
# Macro origins sit on a multiple of 2.16 um (rows and M4 tracks), so the ring pins land on tracks.
set macro_step [expr {8 * $row_height}]
foreach ring $rings {
  regexp {u_lane([0-9])} [$ring getName] -> lane
  set x [expr {$core_x + round($lane * $lane_pitch / $site_width) * $site_width}]
  set y [expr {round(($core_y + $ring_lift) / $macro_step) * $macro_step}]
  place_macro -macro_name [$ring getName] -location [list $x $y] -orientation $ring_orientation
  $ring setPlacementStatus FIRM
  set box [$ring getBBox]
  puts [format "ring %s at %.3f %.3f %s" [$ring getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$ring getOrient]]
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pipe pins south, spread over their lane column, tx and rx bits side by side
# Pins go nine M5 tracks apart (0.432 um), which spreads 72 of them over 31 um of the 35 um column.
set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {9 * $track_pitch}]
set other_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match pipe_* $name]} {
    lappend other_ports $name
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_pins {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set index [expr {32 * $lane + $bit}]
    lappend lane_pins "pipe_tx_data\[$index\]" "pipe_rx_data\[$index\]"
  }
  foreach signal {data_valid start_block} {
    lappend lane_pins "pipe_tx_${signal}\[$lane\]" "pipe_rx_${signal}\[$lane\]"
  }
  for {set bit 0} {$bit < 2} {incr bit} {
    set index [expr {2 * $lane + $bit}]
    lappend lane_pins "pipe_tx_sync_header\[$index\]" "pipe_rx_sync_header\[$index\]"
  }
  set span [expr {([llength $lane_pins] - 1) * $pin_pitch}]
  set first [expr {$core_x + ($lane + 0.5) * $lane_pitch - $span / 2}]
  set first [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
  foreach name $lane_pins {
    place_pin -pin_name $name -layer $pin_layer_south -location [list $first 0] -force_to_die_boundary
    set first [expr {$first + $pin_pitch}]
  }
}

# everything else on the top-facing edge, clock at its middle
# The other pins stand where the pin placer put them in the released layout, from a table, because
# it places them anew for a changed netlist and the top's own ports then move with them.
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
place_pin -pin_name core_clk -layer $pin_layer_side -location [list $die_width [expr {$die_height / 2}]] \
  -force_to_die_boundary
if {![info exists pin_table]} {
  set pin_table [file join [file dirname [info script]] pins.tcl]
}
source $pin_table
foreach name $other_ports {
  if {[llength [[$block findBTerm $name] getBPins]] == 0} {
    error "$pin_table does not place $name"
  }
}

save_stage floorplan
