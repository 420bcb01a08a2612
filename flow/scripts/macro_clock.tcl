# Macro clocks from the register tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead 50.0
set tolerance 5.0

# Aim at the fast corner, where the macro input hold is hardest to meet
set aim_corner fast
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Find the macro clock pins that were taken off before the tree
array set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} {
      continue
    }
    set lib_pin [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      lappend macro_pins([$inst getName]) $iterm
    }
  }
}
if {![array size macro_pins]} {
  utl::error FLW 971 "No free macro clock pins found."
}

# Collect the ungated core_clk tree, from the port through buffers only
set pending [list [[$block findBTerm core_clk] getNet]]
set tree {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend tree $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Return the rising core_clk arrival at a pin in ps for each corner, midway between early and late
proc rise_arrival {name} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
  if {![dict exists $times core_clk]} {
    utl::error FLW 972 "No core_clk arrival at $name."
  }
  return [dict map {corner seconds} [dict get $times core_clk] {expr {$seconds * 1e12}}]
}

# Return the mean rising arrival over a list of pins for each corner
proc mean_arrival {names} {
  set sums {}
  foreach name $names {
    dict for {corner time} [rise_arrival $name] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $names]}}]
}

# Return the centre of a box
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Update arrivals on placement parasitics
proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# Return the tree nets with the arrival at their driver in one corner and their pin centres
proc time_tree {tree corner} {
  set timed {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [dict get [rise_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $corner]
        lappend timed [list $net $arrival [lmap pin [$net getITerms] {box_centre [$pin getBBox]}]]
      }
    }
  }
  return $timed
}

# Return the tree net nearest a point whose driver arrival lies within the tolerance of
# an aim, or failing that the net whose arrival is closest to it
proc pick_net {timed aim tolerance x y} {
  set best {}
  foreach candidate $timed {
    lassign $candidate net arrival centres
    set offset [expr {abs($arrival - $aim)}]
    set distance [tcl::mathfunc::min {*}[lmap centre $centres {expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}}]]
    set rank [expr {$offset <= $tolerance ? $distance : 1e12 + $offset}]
    if {![llength $best] || $rank < [lindex $best 0]} {
      set best [list $rank $net $arrival $distance]
    }
  }
  return [lrange $best 1 end]
}

update_arrivals

# Find the registers that launch each macro's inputs, through combinational cells
foreach name [array names macro_pins] {
  set inst [$block findInst $name]
  set registers {}
  set seen [dict create]
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $seen [$driver getName]] || [[$driver getMaster] isBlock]} {
        continue
      }
      dict set seen [$driver getName] 1
      if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
        lappend registers "[$driver getName]/CLK"
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  if {![llength $registers]} {
    utl::error FLW 973 "No registers launch the inputs of $name."
  }
  set launch($name) [mean_arrival $registers]
  set launch_count($name) [llength $registers]
}

# Drive each macro's clock pins from a buffer beside them. The buffer keeps the macro
# pins' load off the tree net, which would otherwise slow the registers on that net.
set timed [time_tree $tree $aim_corner]
set index 0
foreach name [lsort [array names macro_pins]] {
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $macro_pins($name) {
    $iterm connect $net
  }
  lassign [box_centre [[lindex $macro_pins($name) 0] getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set macro_buffer($name) $buffer
  set pin_location($name) [list $x $y]

  # Aim the buffer input a first guess of its delay ahead of the macro's target
  set aim($name) [expr {[dict get $launch($name) $aim_corner] - $lead - 30.0}]
  set choice($name) [pick_net $timed $aim($name) $tolerance $x $y]
  [$buffer findITerm A] connect [lindex $choice($name) 0]
  incr index
}
detailed_placement
update_arrivals

# Move each buffer whose macro misses the lead to a net earlier or later by the miss,
# for up to three rounds
for {set round 1} {$round <= 3} {incr round} {
  set timed [time_tree $tree $aim_corner]
  set moved 0
  foreach name [lsort [array names macro_pins]] {
    set pin_name "$name/[[[lindex $macro_pins($name) 0] getMTerm] getName]"
    set miss [expr {[dict get $launch($name) $aim_corner] - $lead - [dict get [rise_arrival $pin_name] $aim_corner]}]
    if {abs($miss) > $tolerance} {
      set aim($name) [expr {$aim($name) + $miss}]
      set input [$macro_buffer($name) findITerm A]
      $input disconnect
      set choice($name) [pick_net $timed $aim($name) $tolerance {*}$pin_location($name)]
      $input connect [lindex $choice($name) 0]
      incr moved
    }
  }
  update_arrivals
  utl::info FLW 976 "Macro clock round $round: moved $moved buffers."
  if {!$moved} {
    break
  }
}

# Report the macro clock arrivals against their launching registers at both corners
foreach name [lsort [array names macro_pins]] {
  lassign $choice($name) net arrival distance
  set line "$name on [$net getName] ([format %.1f [expr {double($distance) / $dbu}]] um away):"
  foreach iterm $macro_pins($name) {
    set pin_times [rise_arrival "$name/[[$iterm getMTerm] getName]"]
    append line " [[$iterm getMTerm] getName]"
    foreach corner [lsort [dict keys $pin_times]] {
      set here [dict get $pin_times $corner]
      set mean [dict get $launch($name) $corner]
      append line [format " %s %.1f ps (registers %.1f, lead %.1f)" $corner $here $mean [expr {$mean - $here}]]
    }
  }
  utl::info FLW 974 "Macro clock $line, $launch_count($name) launching registers."
}
