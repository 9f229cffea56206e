source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common.tcl]

read_libraries
read_db $results_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# Six strap pairs a lane column, so that every ring sees the same straps and none ends on a ring's edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ring_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ring_master} {
    lappend ring_x [[$inst getBBox] xMin]
  }
}
set ring_x [lsort -integer $ring_x]
set strap_pitch [expr {double([lindex $ring_x 1] - [lindex $ring_x 0]) / $dbu / 6}]
set strap_offset [expr {double([lindex $ring_x 0] - [[$block getCoreArea] xMin]) / $dbu + 1.5}]
# The M5 straps are the partition's supply pins. The top reaches them by stacked vias from its M8 mesh.
# They are 0.408 um wide, the widest of M5's width table under the rules' 0.48 um limit, because each
# carries about 2 mA of the partition's current from the top's landings.
set strap_width 0.408
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2

# rings take their M4 stripes up to the straps
# Two columns of cuts, as onto the rails: across the full strap width the via's M4 pads are 96 nm
# tall, an even multiple of M4's minimum width, which the rules forbid wherever the ring's own pin
# does not cover the pad (a top's view of the partition holds no ring layout).
define_pdn_grid -name rings -voltage_domains CORE -macro -cells $ring_master -halo $macro_halo
add_pdn_connect -grid rings -layers {M4 M5} -max_columns 2

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage pdn
