# Timing summary by corner

# Print setup and hold slack at each corner, with the instance and hold buffer counts
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set line "Timing at $corner:"
  foreach {check side} {setup max hold min} {
    set worst [sta::format_time [sta::worst_slack_scene $scene $side] 1]
    set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
    append line " $check WNS $worst ps TNS $total ps;"
  }
  utl::info FLW 980 $line
}
set instances 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr instances
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
utl::info FLW 981 "$instances instances without taps and fill, $hold_buffers hold buffers."

# Show the worst setup and hold paths at each corner
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -fields {slew cap fanout}
}
