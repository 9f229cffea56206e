# The grade's top routes as the released top does, but for M2's global-route cut. At the grade's
# period the row register's cells above the middle log macro stand denser, and with the released
# cut of 0.1 one M2 gcell edge there was full (28 of 28 tracks), which stops the stage. M2 gets 0.05.
# The released stage sets its cuts one layer at a time, so the grade's value is put in as M2's is set.
rename set_global_routing_layer_adjustment released_layer_adjustment
proc set_global_routing_layer_adjustment {layer adjustment} {
  if {$layer eq "M2"} {
    set adjustment 0.05
  }
  released_layer_adjustment $layer $adjustment
}

source [file join [file dirname [info script]] .. lpbk_top route.tcl]
