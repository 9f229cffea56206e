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

# spare cells of the ECO stage in a third group
if {[info exists ::env(PICTURE_SPARES)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(PICTURE_SPARES) [$inst getName]]} {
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

# The GUI runs offscreen without a window size, so save_image is given the die area and a margin.
# Highlight fills alias into stripes unless a pixel is a whole number of database units, so the
# resolution is rounded up instead of passing the width.
set die [[ord::get_db_block] getDieArea]
set margin [expr {[$die dx] / 100}]
set area {}
foreach coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] sign {-1 -1 1 1} {
  lappend area [ord::dbu_to_microns [expr {$coordinate + $sign * $margin}]]
}
set resolution [expr {int(ceil(([$die dx] + 2.0 * $margin) / $::env(PICTURE_WIDTH)))}]
save_image -area $area -resolution [ord::dbu_to_microns $resolution] {*}$options $::env(PICTURE_PNG)
