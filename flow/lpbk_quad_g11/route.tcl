# The grade's partition routes as the released partition does, but for M2's global-route cut of 0.3
# in place of 0.4. It was set while the partition's pins stood where the pin placer had put them for
# the new netlist, when two M2 gcell edges above lane 3's ring macro overflowed by one track at 0.4,
# and the grade's layout was closed and signed off with it. With the pins at their released places
# the cut of 0.4 also passes global route (tightest area 92% of what detailed routing can fill).
# The released stage sets its cuts one layer at a time, so the grade's value is put in as M2's is set.
rename set_global_routing_layer_adjustment released_layer_adjustment
proc set_global_routing_layer_adjustment {layer adjustment} {
  if {$layer eq "M2"} {
    set adjustment 0.3
  }
  released_layer_adjustment $layer $adjustment
}

source [file join [file dirname [info script]] .. lpbk_quad route.tcl]
