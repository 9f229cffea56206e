set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x256.lef
set kit_libs [[ord::get_db] getLibs]
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# partitions and kit macros in two highlight groups
# Highlight groups exist only in a GUI session, so the script must be run with -gui.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    gui::highlight_inst [$inst getName] [expr {[$master getLib] in $kit_libs ? 7 : 0}]
  }
}

# spare cells of the ECO stage in a third group, and in a window each cluster named beside it
if {[info exists ::env(PICTURE_SPARES)]} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(PICTURE_SPARES) [$inst getName]]} {
      gui::highlight_inst [$inst getName] 1
      if {[regexp {_(c[0-9]+)_} [$inst getName] -> cluster]} {
        set box [$inst getBBox]
        dict lappend clusters $cluster [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {[info exists ::env(PICTURE_AREA)]} {
    lassign $::env(PICTURE_AREA) left bottom right top
    dict for {cluster points} $clusters {
      set x [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]]
      set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        gui::add_label [expr {$x - 0.5}] $y $cluster "right center" yellow 14
      }
    }
  }
}

# A change's cells and its own nets in a fourth group, and the nets that it taps with the cells that
# drive them in a fifth. Each entry is a name, or a pattern if it holds a star.
proc highlight_named {kind names group drivers} {
  set block [ord::get_db_block]
  set all [lmap object [expr {$kind eq "inst" ? [$block getInsts] : [$block getNets]}] {$object getName}]
  foreach name $names {
    set found [lsearch -all -inline [expr {[string first * $name] >= 0 ? "-glob" : "-exact"}] $all $name]
    if {![llength $found]} {
      error "no $kind named $name"
    }
    foreach object $found {
      gui::highlight_$kind $object $group
      if {$drivers} {
        foreach iterm [[$block findNet $object] getITerms] {
          if {[$iterm isOutputSignal]} {
            gui::highlight_inst [[$iterm getInst] getName] $group
          }
        }
      }
    }
  }
}
foreach {variable kind group drivers} {PICTURE_CELLS inst 3 0 PICTURE_NETS net 3 0 PICTURE_TAPS net 2 1} {
  if {[info exists ::env($variable)]} {
    highlight_named $kind $::env($variable) $group $drivers
  }
}

# cells of a threshold voltage, such as every SLVT logic cell, in the spares' group; fill and decap left out
if {[info exists ::env(PICTURE_MASTERS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $::env(PICTURE_MASTERS) $master] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      gui::highlight_inst [$inst getName] 1
    }
  }
}

# cells, macros and pins; the grid and nets would hide the placement
set options {}
foreach {control value} {Nets/* false Layers/* false Instances/* true Instances/Physical/* false Misc/Instances/Pins false Misc/Instances/Blockages false Misc/Instances/Names false} {
  lappend options -display_option [list $control $value]
}
# wires of the named layers over the cells, supplies left out
if {[info exists ::env(PICTURE_ROUTES)]} {
  lappend options -display_option [list Nets/* true]
  foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
  }
  foreach layer [split $::env(PICTURE_ROUTES) ,] {
    lappend options -display_option [list Layers/$layer true]
  }
}

# The GUI runs offscreen without a window size, so save_image is given the die area and a margin, or
# the window in um that PICTURE_AREA gives. Highlight fills alias into stripes unless a pixel is a whole
# number of database units, so the resolution is rounded up instead of passing the width.
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
  set width [ord::microns_to_dbu [expr {[lindex $area 2] - [lindex $area 0]}]]
} else {
  set die [[ord::get_db_block] getDieArea]
  set margin [expr {[$die dx] / 100}]
  set area {}
  foreach coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] sign {-1 -1 1 1} {
    lappend area [ord::dbu_to_microns [expr {$coordinate + $sign * $margin}]]
  }
  set width [expr {[$die dx] + 2 * $margin}]
}
set resolution [expr {int(ceil(double($width) / $::env(PICTURE_WIDTH)))}]
save_image -area $area -resolution [ord::dbu_to_microns $resolution] {*}$options $::env(PICTURE_PNG)
