# ASAP7 cells of one corner in every threshold flavour, and the macros
# The kit has two FF issues of SIMPLE_RVT, and the older one matches the other corners.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    # copies of the sequential cells whose clock gates pass the clock under any held enable
    if {$group eq "SEQ" && [info exists ::env(SEQ_LIBERTY_DIR)]} {
      set lib $::env(SEQ_LIBERTY_DIR)/[file tail $lib]
    }
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x256.lib
