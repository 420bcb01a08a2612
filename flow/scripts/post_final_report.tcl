# Timing on extracted parasitics at each corner

# Read the SPEF for each corner. The stock report reads it once, which leaves the fast corner off.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks core_clk
source [file join [file dirname [info script]] timing_summary.tcl]
