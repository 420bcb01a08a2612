# Upsize the drivers of nets whose extracted slew stays near the limit after repair_design
#
# Sourced by eco.tcl after repair_design, with extracted parasitics on every net that the
# repair left alone. repair_design sizes its buffers on a Steiner tree of each net, so a
# net that the router took around the macros keeps its slew miss through every round:
# after the second ECO round of r10f, 9 of the 11 pins over the limit at SS sat on nets
# driven by a BUFx3, an INVx3 or a hold buffer (BUFx2), with one to three loads. For each
# pin over the fraction of the limit at SS, the driver of its net takes the smallest
# equivalent cell of the same threshold voltage with at least `growth` times its area
# (the largest if none is), found among the cells that the flow may use. Clock nets are
# left to the clock split.

proc slew_upsize_drivers {limit_ps fraction growth} {
  # List the pins over the fraction of the limit by a tighter limit, then restore it
  set bound [expr {$limit_ps * $fraction}]
  set_max_transition $bound [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set report [sta::redirect_string_end]
  # The limit goes back to the Liberty files' own 320 ps, which the design already had
  set_max_transition $limit_ps [current_design]

  set drivers {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -of_objects $pin]
      # Clock nets keep their wires through the ECO, and the tree's buffers their sizes
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 1 && [lsearch -exact $drivers [get_full_name $driver]] < 0} {
        lappend drivers [get_full_name $driver]
      }
    }
  }
  utl::info FLW 970 "Slew upsize: [llength $drivers] drivers of pins over $bound ps at SS."

  set upsized 0
  foreach name $drivers {
    set inst [get_cells -of_objects [get_pins $name]]
    set cell [get_lib_cells -of_objects $inst]
    set cell_name [get_name $cell]
    if {![regexp {_ASAP7_75t_([RL])$} $cell_name -> vt]} {
      continue
    }
    set area [get_property $cell area]
    set best ""
    set best_area 0
    set largest ""
    set largest_area 0
    foreach equiv [sta::find_equiv_cells $cell] {
      set equiv_name [get_name $equiv]
      if {![string match "*_ASAP7_75t_$vt" $equiv_name] || [string match *xp* $equiv_name]
          || [string match *x1p* $equiv_name]} {
        continue
      }
      set equiv_area [get_property $equiv area]
      if {$equiv_area > $largest_area} {
        set largest $equiv
        set largest_area $equiv_area
      }
      if {$equiv_area >= $growth * $area && ($best eq "" || $equiv_area < $best_area)} {
        set best $equiv
        set best_area $equiv_area
      }
    }
    if {$best eq ""} {
      set best $largest
      set best_area $largest_area
    }
    if {$best eq "" || $best_area <= $area} {
      utl::info FLW 971 "Slew upsize: [get_full_name $inst] ($cell_name) has no larger equivalent; left as it is."
      continue
    }
    replace_cell $inst $best
    incr upsized
    utl::info FLW 972 "Slew upsize: [get_full_name $inst] from $cell_name to [get_name $best]."
  }
  utl::info FLW 973 "Slew upsize: $upsized drivers upsized."
}
