# Timing on global routes

estimate_parasitics -global_routing
report_clock_skew -setup
report_clock_skew -hold
source [file join [file dirname [info script]] timing_summary.tcl]
