# spare cell clusters for later metal-only changes

# Clusters go into the rows of a routed block, on sites that only fill cells hold. Those fill cells
# are removed, the cluster's cells are packed around its point, and the gaps that are left are filled
# again after the last cluster.

# free sites and neighbours, a row at a time
proc spare_site_index {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set taken [dict create]
  set fill [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getType] eq "CORE_SPACER"} {
      dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
      continue
    }
    if {[dict exists $rows [$box yMin]] && [$box dy] <= $row_height} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    } else {
      dict for {y segments} $rows {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
          dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
      }
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] && [$master getType] eq "CORE"} {
      lappend cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flavour
    }
  }
  set free [dict create]
  dict for {y segments} $rows {
    set blocked [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    foreach segment $segments {
      lassign $segment low high orient site
      set start $low
      foreach interval $blocked {
        lassign $interval left right
        if {$right <= $start || $left >= $high} {
          continue
        }
        if {$left > $start} {
          dict lappend free $y [list $start $left $orient $site $low]
        }
        set start [expr {max($start, $right)}]
      }
      if {$start < $high} {
        dict lappend free $y [list $start $high $orient $site $low]
      }
    }
  }
  set ::spare_free $free
  set ::spare_fill $fill
  set ::spare_neighbours $cells
}

# threshold flavour that most cells within the radius have
proc spare_flavour {x y radius} {
  set count [dict create R 0 L 0 SL 0]
  foreach {cell_x cell_y flavour} $::spare_neighbours {
    if {abs($cell_x - $x) <= $radius && abs($cell_y - $y) <= $radius} {
      dict incr count $flavour
    }
  }
  set best R
  dict for {flavour number} $count {
    if {$number > [dict get $count $best]} {
      set best $flavour
    }
  }
  return $best
}

# Each cell, widest first, takes the free position nearest the cluster's point. The window grows
# until the whole cluster fits.
proc spare_pack {x y widths} {
  set row_height 270
  for {set reach 4000} {$reach <= 40000} {incr reach 2000} {
    set candidates {}
    dict for {row_y intervals} $::spare_free {
      if {abs($row_y + $row_height / 2 - $y) > $reach} {
        continue
      }
      foreach interval $intervals {
        lassign $interval low high orient site origin
        set low [expr {max($low, $x - $reach)}]
        set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
        set high [expr {min($high, $x + $reach)}]
        set high [expr {$origin + (($high - $origin) / $site) * $site}]
        if {$high > $low} {
          lappend candidates [list $row_y $low $high $orient $site]
        }
      }
    }
    set places {}
    set fits 1
    foreach width $widths {
      set best {}
      set best_cost {}
      set index 0
      foreach candidate $candidates {
        lassign $candidate row_y low high orient site
        if {$high - $low >= $width} {
          set left [expr {min(max($x - $width / 2, $low), $high - $width)}]
          set left [expr {$low + (($left - $low) / $site) * $site}]
          set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $index $left]
          }
        }
        incr index
      }
      if {$best eq ""} {
        set fits 0
        break
      }
      lassign $best index left
      lassign [lindex $candidates $index] row_y low high orient site
      lappend places [list $left $row_y $orient]
      set remaining {}
      if {$left > $low} {
        lappend remaining [list $row_y $low $left $orient $site]
      }
      if {$left + $width < $high} {
        lappend remaining [list $row_y [expr {$left + $width}] $high $orient $site]
      }
      set candidates [lreplace $candidates $index $index {*}$remaining]
    }
    if {$fits} {
      return $places
    }
  }
  error "no room for a spare cluster of [llength $widths] cells within 40 um of [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# fill cells under a new cell are removed
proc spare_clear_fill {left bottom right} {
  if {![dict exists $::spare_fill $bottom]} {
    return
  }
  set kept {}
  foreach entry [dict get $::spare_fill $bottom] {
    lassign $entry low high inst
    if {$high > $left && $low < $right} {
      odb::dbInst_destroy $inst
    } else {
      lappend kept $entry
    }
  }
  dict set ::spare_fill $bottom $kept
}

# one cluster: its cells around a point in um, inputs tied low, outputs open, placement fixed
proc spare_cluster {name x y cells tie_fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set flavour [spare_flavour $x $y [expr {10 * $dbu}]]

  set masters {}
  set inputs 0
  foreach {cell count} $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no master ${cell}_ASAP7_75t_$flavour"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list $master [string tolower $cell]_$index [$master getWidth]]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
    }
  }
  set tie [$db findMaster TIELOx1_ASAP7_75t_$flavour]
  set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend masters [list $tie tielox1_$index [$tie getWidth]]
  }

  set masters [lsort -integer -decreasing -index 2 $masters]
  set places [spare_pack $x $y [lmap entry $masters {lindex $entry 2}]]

  set made {}
  foreach entry $masters place $places {
    lassign $entry master suffix width
    lassign $place left bottom orient
    spare_clear_fill $left $bottom [expr {$left + $width}]
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus LOCKED
    lappend made $inst
  }

  # inputs in turn onto the cluster's tie-low cells
  set tie_cells [lsearch -all -inline -glob [lmap inst $made {$inst getName}] ${name}_tielox1_*]
  set pins {}
  foreach inst $made {
    if {[string match ${name}_tielox1_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND"} {
        lappend pins $iterm
      }
    }
  }
  set index 0
  foreach tie_name $tie_cells {
    set net [odb::dbNet_create $block ${name}_low_$index]
    [[$block findInst $tie_name] findITerm L] connect $net
    foreach iterm [lrange $pins [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr index
  }
  foreach inst $made {
    $inst setDoNotTouch 1
  }
  set xs [lmap inst $made {[$inst getBBox] xMin}]
  set xe [lmap inst $made {[$inst getBBox] xMax}]
  set ys [lmap inst $made {[$inst getBBox] yMin}]
  set ye [lmap inst $made {[$inst getBBox] yMax}]
  set area 0.0
  foreach inst $made {
    set box [$inst getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set line [format "%s %s %d cells %.2f um2 box %.3f %.3f %.3f %.3f" $name $flavour [llength $made] $area \
    [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}] [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$xe]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$ye]) / $dbu}]]
  puts "spare cluster $line"
  lappend ::spare_report $line
  return $made
}
