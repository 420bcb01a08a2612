# Split the clock nets whose sinks see a slow edge
#
# Sourced by eco.tcl on the routed database, with its extracted parasitics read, before
# the timing repair. Sign-off limits the clock slew to 60 ps at TT. The ECO session has
# the SS and FF corners only, so a clock pin counts as slow when its SS slew is over a
# bound that stands for the TT limit (eco.tcl says how it was set). For each net that
# drives such a pin, the sinks are cut in two at the median of the longer side of their
# bounding box, and the half farther from the driver gets a clock buffer of its own at
# its centre. insert_buffer appends a number to the buffer's name. The timing repair
# that follows sees the later arrival of that half.

proc clock_split_slow_nets {limit_ps buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Clock nets with a register clock pin over the limit
  set slow_nets {}
  set slow_pins 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    incr slow_pins
    set net [get_nets -of_objects $pin]
    if {$net ne "" && [lsearch -exact $slow_nets [get_full_name $net]] < 0} {
      lappend slow_nets [get_full_name $net]
    }
  }
  utl::info FLW 960 "Clock split: $slow_pins clock pins over $limit_ps ps at SS on [llength $slow_nets] nets."

  set count 0
  foreach net_name $slow_nets {
    set net [get_nets $net_name]
    set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]]
    set sinks [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $sinks] < 2} {
      utl::warn FLW 961 "Clock split: $net_name has a single sink; left as it is."
      continue
    }

    # Cut the sinks at the median of the longer side of their bounding box
    set points {}
    foreach pin $sinks {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend points [list $pin $x $y]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set low [lrange $points 0 [expr {$half - 1}]]
    set high [lrange $points $half end]

    # The half farther from the driver gets the new buffer
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} {
      set box [[$driver getInst] getBBox]
      set dx [$box xMin]
      set dy [$box yMin]
    }
    set far {}
    set far_distance -1
    foreach group [list $low $high] {
      set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far $group
        set far_x $cx
        set far_y $cy
      }
    }

    set load_pins [lmap p $far {lindex $p 0}]
    set name clock_split_$count
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $load_pins \
      -location [list [expr {double($far_x) / $dbu}] [expr {double($far_y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    utl::info FLW 962 "Clock split: $name drives [llength $far] of the [llength $sinks] sinks of $net_name."
    incr count
  }
  return $count
}
