source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common.tcl]

read_views
read_lef $::env(PARTITION_LEF)
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set_wire_values

source $flow_dir/scan_swap.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}

initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set die [$block getDieArea]
lassign $centre_span centre_x centre_end
puts [format "floorplan: die %.2f x %.2f um, central region %.2f um, top cells %.0f um2" \
  [microns [$die dx]] [microns [$die dy]] [expr {$centre_end - $centre_x}] $cell_area]

# partitions west to east, clear of the south buffer strip
foreach {name orientation} $partitions {
  place_macro -macro_name $name -location [dict get $partition_origins $name] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# The central region holds the three log macros upright, since a turned macro leaves its M4 pins off
# the tracks. The first two stand west of the logic with their pin edges east, a gap apart, so that the
# first one's read registers and collar sit in the gap. The third stands at the east edge, pin edge
# west. The outer two stand flush with the region's edges, so the channels beside them stay plain.
set logs {}
dict for {name place} $log_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $log_master} {
    error "no $log_master named $name"
  }
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend logs $inst
}
foreach inst [concat [lmap {name orientation} $partitions {$block findInst $name}] $logs] {
  set box [$inst getBBox]
  puts [format "%s at %.3f %.3f %s" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pipe ports straight below the partition pins they feed
set pipe_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pipe_* $name]} {
    continue
  }
  lappend pipe_ports $name
  set target {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      set target [$iterm getBBox]
    }
  }
  if {$target eq {}} {
    error "$name reaches no partition pin"
  }
  place_pin -pin_name $name -layer $pin_layer_south \
    -location [list [microns [expr {([$target xMin] + [$target xMax]) / 2}]] 0] -force_to_die_boundary
}

# clock in at the south edge of the central region, the rest along its north edge
set centre_middle [expr {($centre_x + $centre_end) / 2}]
place_pin -pin_name core_clk -layer $pin_layer_south -location [list $centre_middle 0] -force_to_die_boundary
set north_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $pipe_ports $name] < 0 && $name ne "core_clk"} {
    lappend north_ports $name
  }
}

# The north ports stand where the pin placer put them in release 1.5, from a table, because it places
# them anew for a changed netlist.
if {![info exists port_table]} {
  set port_table [file join [file dirname [info script]] ports.tcl]
}
set table [open $port_table]
foreach line [split [read $table] "\n"] {
  if {[regexp {^place_pin -pin_name \{([^\}]+)\}} $line -> name] && $name in $north_ports} {
    eval $line
  }
}
close $table
foreach name $north_ports {
  if {[llength [[$block findBTerm $name] getBPins]] == 0} {
    error "$port_table does not place $name"
  }
}

save_stage floorplan
