source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common.tcl]

read_libraries
read_db $results_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps where the top has rows, and the M8 and M9 mesh over the whole die
# Each net's M8 and M9 straps stand 5.4 um apart, at the 1.1 um spacing that the rules allow between
# straps of this length. The mesh carries the partitions' current, four times the top's own, to the
# bumps, and at 10.8 um it dropped 2.6% to 3.4% at the partitions' landings, over the top's 2.5%.
# Every 16 um bump pad covers two or three straps of its net.
# V6 cuts need 0.078 um and V8 cuts 0.114 um of pitch, more than pdngen's default arrays leave.
# The M5-to-M8 stacks take at most six rows of cuts: a stack as tall as the 1.6 um M8 strap leaves
# M6 pads 1.5 um tall, over M6's 0.64 um width limit, and V7 cuts at the ends of its M7 pads
# without enclosure. Six rows give pads of 0.44 um.
set strap_via_rows 6
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $strap_via_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions join the mesh from their M5 strap pins
# The south strip's M5 straps stop a halo short of the partitions, because the PIPE wires reach the
# partitions' M5 pins from below there. Straps ending at the edge took the pins' access and broke
# spacing to them. The strip's top rows lie below the halo, so every rail keeps its vias.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -grid_over_pg_pins \
  -halo [list 0 $macro_halo 0 0]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows $strap_via_rows

# log macros take their M4 stripes up to the M5 straps
define_pdn_grid -name logs -voltage_domains CORE -macro -cells $log_master -orient {R0 MY MX R180} -halo $macro_halo
add_pdn_connect -grid logs -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage pdn
