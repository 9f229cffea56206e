# spare clusters, the derivative top's first change list

# The same cluster as in the partition and the x16 top. Every second cluster also gets a clock gate.
set spare_cells {SDFHx1 4 INVx2 2 INVx4 2 BUFx2 2 BUFx4 2 NAND2x1 4 NOR2x1 4 AOI21x1 2 OAI21x1 2
  AOI22x1 1 OAI22x1 1 XOR2x2 4 XNOR2x2 4 AO22x1 2 TIEHIx1 1}
set spare_gate {ICGx1 1}
set spare_tie_fanout 8
set spare_north_band 3
set spare_gap_rows 3
set spare_strip_per_partition 2

spare_site_index
set ::spare_report {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc box_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
set logs {}
set quads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $log_master} {
    lappend logs [box_of $inst]
  } elseif {$master eq $partition_master} {
    lappend quads [box_of $inst]
  }
}
set logs [lsort -real -index 0 $logs]
set quads [lsort -real -index 0 $quads]
lassign $centre_span centre_x centre_end
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set points {}

# central region: a row along the band north of the log macros (ring endpoint, MBIST sequencer,
# registers) and a column in the gap between the macros (merge, frame sequencer, log row register and
# read path)
set log_top [tcl::mathfunc::max {*}[lmap log $logs {lindex $log 3}]]
set log_bottom [tcl::mathfunc::min {*}[lmap log $logs {lindex $log 1}]]
set band_y [expr {($log_top + $macro_halo + $core_top) / 2}]
for {set index 0} {$index < $spare_north_band} {incr index} {
  lappend points [expr {$centre_x + ($index + 0.5) * ($centre_end - $centre_x) / $spare_north_band}] $band_y
}
set gap_x [expr {([lindex $logs 0 2] + [lindex $logs 1 0]) / 2}]
for {set index 0} {$index < $spare_gap_rows} {incr index} {
  lappend points $gap_x [expr {$log_bottom + ($index + 0.5) * ($log_top - $log_bottom) / $spare_gap_rows}]
}

# the band south of the log macros, one under each macro, and the channels on either side of the
# central region, whose registers feed the partitions
foreach log $logs {
  lappend points [expr {([lindex $log 0] + [lindex $log 2]) / 2}] [expr {([lindex $quads 0 1] + $log_bottom - $macro_halo) / 2}]
}
set channel_y [expr {([lindex $quads 0 1] + [lindex $quads 0 3]) / 2}]
lappend points [expr {([lindex $quads 0 2] + $centre_x) / 2}] $channel_y
lappend points [expr {($centre_end + [lindex $quads 1 0]) / 2}] $channel_y

# PIPE buffer strip, south of each partition
foreach quad $quads {
  lassign $quad west south east
  for {set index 0} {$index < $spare_strip_per_partition} {incr index} {
    lappend points [expr {$west + ($index + 0.5) * ($east - $west) / $spare_strip_per_partition}] \
      [expr {($core_bottom + $south) / 2}]
  }
}

set number 0
foreach {x y} $points {
  set cells $spare_cells
  if {$number % 2 == 0} {
    lappend cells {*}$spare_gate
  }
  spare_cluster [format eco_spare_c%02d $number] $x $y $cells $spare_tie_fanout
  incr number
}
set channel [open $results_dir/eco.spares.rpt w]
puts $channel [join $::spare_report \n]
close $channel
