# The grade's partition keeps the pins of its own released layout, which the pin placer put apart
# from the 1.0 GHz partition's.
set pin_table [file join [file dirname [info script]] pins.tcl]

source [file join [file dirname [info script]] .. lpbk_quad floorplan.tcl]
