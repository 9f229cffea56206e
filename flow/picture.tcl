set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x256.lef
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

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
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
