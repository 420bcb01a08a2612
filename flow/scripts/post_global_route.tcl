# Timing repair on global routes, with a bounded setup repair

# The stock repair at this stage (SKIP_INCREMENTAL_REPAIR = 0) has no iteration limit. In
# run r04 it swung between -59 and -85 ps on the egress output registers for 25 minutes
# after reaching -59 ps within 120 iterations, so the flow runs its own repair here with
# GRT_SETUP_ITERATIONS as the limit, then repairs hold at both corners.
estimate_parasitics -global_routing
source [file join [file dirname [info script]] timing_summary.tcl]

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations $::env(GRT_SETUP_ITERATIONS)
repair_timing_helper -hold

# Repair slew and capacitance again, with a margin, and hold after it. In run r06 the hold
# buffers and the resizing of the setup repair left 524 pins over the slew limit at sign-off.
repair_design -slew_margin 15 -cap_margin 15
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Recovery passes on the routes that the last incremental route gave. In run r14 the
# setup repair ended at +0.2 ps at SS, and the incremental route after the slew repair
# and legalisation gave some re-routed nets long detours in the crowded realigner:
# u_realigner/_08802_ (40 um between its pins, 2.4 fF on placement estimates) came
# back with 36.8 fF and 223 ps of wire, and the stage ended at -127.6 ps. Each pass
# repairs on the routes as they now are; its own changes are few, so the route after
# it moves few nets. The passes stop once setup at SS is met or no longer improves.
set recover_passes [expr {[info exists ::env(GRT_RECOVER_PASSES)] ? $::env(GRT_RECOVER_PASSES) : 0}]
set slow_scene [sta::find_scene slow]
for {set pass 1} {$pass <= $recover_passes} {incr pass} {
  estimate_parasitics -global_routing
  set wns_before [sta::worst_slack_scene $slow_scene max]
  utl::info FLW 982 "Recovery pass $pass: setup WNS at slow [sta::format_time $wns_before 1] ps before repair."
  if {$wns_before >= 0} {
    break
  }
  repair_timing_helper -setup -max_iterations $::env(GRT_SETUP_ITERATIONS)
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing_helper -hold
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_recover_$pass.rpt
  estimate_parasitics -global_routing
  set wns_after [sta::worst_slack_scene $slow_scene max]
  utl::info FLW 983 "Recovery pass $pass: setup WNS at slow [sta::format_time $wns_after 1] ps after its route."
  if {$wns_after <= $wns_before} {
    break
  }
}

# The stock stage wrote the guides before this hook: write them again after the repair
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_clock_skew -setup
report_clock_skew -hold
source [file join [file dirname [info script]] timing_summary.tcl]

# Write the register clock latency on the global routes
source [file join [file dirname [info script]] clock_latency.tcl]
write_clock_latency $::env(REPORTS_DIR)/clock_latency_grt.txt slow
