# Clock balance, scan chains, macro clocks and timing repair after the clock tree

# Delay the early branches of the tree, so that every group of registers arrives at the
# same mean latency (flow/scripts/clock_tree.tcl)
source [file join [file dirname [info script]] clock_latency.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set_propagated_clock [all_clocks]
ctree::clock_tree_balance

# Stitch the scan chains along the tree's leaves
source [file join [file dirname [info script]] scan_stitch.tcl]

# Read the constraints again, so that the port budgets count from the registers' mean
# clock arrival. SDC_FILE is unset at this stage, so FLOW_SDC_FILE names the file.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Hang the macro clock pins on the register tree
source [file join [file dirname [info script]] macro_clock.tcl]

# Report the timing before repair
source [file join [file dirname [info script]] timing_summary.tcl]

# Repair the stitched scan ends, then setup, then hold at both corners
estimate_parasitics -placement
repair_design
repair_timing_helper -setup -max_iterations $::env(CTS_SETUP_ITERATIONS)
repair_timing_helper -hold
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Report the tree and the repaired timing
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks core_clk
source [file join [file dirname [info script]] timing_summary.tcl]

# Write the register clock latency on the tree's wire estimate
write_clock_latency $::env(REPORTS_DIR)/clock_latency_cts.txt slow
