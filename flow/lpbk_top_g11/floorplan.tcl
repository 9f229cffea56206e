# The grade's top keeps the ports of its own released layout, which the pin placer put apart from
# the 1.0 GHz top's.
set port_table [file join [file dirname [info script]] ports.tcl]

source [file join [file dirname [info script]] .. lpbk_top floorplan.tcl]
