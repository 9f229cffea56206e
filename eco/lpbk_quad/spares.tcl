# spare clusters, the partition's first change list

# A cluster holds what a fix of the order of an 8-bit counter with its compare and enable takes from
# two neighbouring clusters. The kit has no 2:1 mux cell, so an AO22 with a spare inverter on its
# select stands in for one. Every second cluster also gets a clock gate.
set spare_cells {SDFHx1 4 INVx2 2 INVx4 2 BUFx2 2 BUFx4 2 NAND2x1 4 NOR2x1 4 AOI21x1 2 OAI21x1 2
  AOI22x1 1 OAI22x1 1 XOR2x2 4 XNOR2x2 4 AO22x1 2 TIEHIx1 1}
set spare_gate {ICGx1 1}
set spare_tie_fanout 8
set spare_rows 5

# one column of clusters in each lane column, centred on the free part beside its ring, and five
# rows over the core's height
spare_site_index
set ::spare_report {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set rings {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ring_master} {
    lappend rings [list [$inst getName] [expr {double([[$inst getBBox] xMin]) / $dbu}] \
      [expr {double([[$inst getBBox] xMax]) / $dbu}]]
  }
}
set number 0
foreach ring [lsort -real -index 1 $rings] {
  lassign $ring name ring_west ring_east
  set x [expr {($ring_east + $macro_halo + $ring_west + $lane_pitch) / 2}]
  for {set row 0} {$row < $spare_rows} {incr row} {
    set y [expr {$core_bottom + ($row + 0.5) * $core_height / $spare_rows}]
    set cells $spare_cells
    if {$number % 2 == 0} {
      lappend cells {*}$spare_gate
    }
    spare_cluster [format eco_spare_c%02d $number] $x $y $cells $spare_tie_fanout
    incr number
  }
}
set channel [open $results_dir/eco.spares.rpt w]
puts $channel [join $::spare_report \n]
close $channel
