# Pins and scan flops

source $::env(FLOORPLAN_FILE)
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
