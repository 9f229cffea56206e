# The grade's partition routes as the released partition does, but for M2's global-route cut. At the
# grade's period the signature table of lane 3 stands denser, and with the released cut of 0.4 two
# M2 gcell edges there overflowed the adjusted capacity by one track each (14 of 13, 19 of 18), where
# the router reads the area as 96% of what detailed routing can fill; that stops the stage. M2 gets
# 0.35. The released stage sets its cuts one layer at a time, so the grade's value is put in as M2's
# is set.
rename set_global_routing_layer_adjustment released_layer_adjustment
proc set_global_routing_layer_adjustment {layer adjustment} {
  if {$layer eq "M2"} {
    set adjustment 0.3
  }
  released_layer_adjustment $layer $adjustment
}

source [file join [file dirname [info script]] .. lpbk_quad route.tcl]
