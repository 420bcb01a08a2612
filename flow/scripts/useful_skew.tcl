# Useful skew on the routed database, by leaf
#
# Sourced by eco.tcl on the routed database, with its extracted parasitics read, before
# the timing repair. A clock leaf net (a net driven by a clock buffer whose sinks are
# register clock pins and the tree builder's dummy loads) that holds a register missing
# setup at SS is clocked later as a whole, by one to max_levels balance pads put ahead
# of the input of its buffer, where every register on it allows it:
#
#   want   = margin - (worst setup slack at the leaf's register data inputs)
#   room   = min over the leaf's registers of
#              setup slack of the paths that it launches - margin,
#              hold slack at its data inputs other than SI - margin,
#              latest register clock arrival of the block - its own arrival
#   levels = ceil(want / step), at most max_levels, fewer while levels * step > room
#
# step is what one pad adds at SS (r13: 15.2 to 17.9 ps for the tree's BUFx4f pads on
# one load, so 16 ps stands for one). The last bound keeps the register latency spread
# of the block where it is. Hold slack is read at the corner where it is least; a pad
# adds less delay at FF than at SS.
#
# A whole leaf is moved, not single registers, because the scan chains are stitched in
# leaf order: a scan input fed from a register on the same leaf keeps its hold, and
# only a chain's entry into a moved leaf can need a hold buffer. Those scan inputs are
# left out of the hold bound, and the hold repair that follows mends them. The pads are
# the tree's balance pads, so a moved leaf is built like any other.

source [file join [file dirname [info script]] clock_latency.tcl]

# Whether an instance drives a net: the tree builder's dummy loads (clkload*) drive none
proc useful_skew_drives {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc useful_skew_delay_leaves {margin_ps step_ps max_levels pad_cell} {
  set block [ord::get_db_block]
  set latest 0.0
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set arrival [clock_rise_arrival "$name/CLK"]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict lappend leaves [$net getName] $inst
    }
  }

  set moved 0
  set pads 0
  set skipped {}
  dict for {net_name regs} $leaves {
    set net [$block findNet $net_name]
    # The leaf's driver is a buffer, and the leaf drives registers only
    set driver ""
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
                && [useful_skew_drives [$iterm getInst]]} {
        incr others
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $others} {
      continue
    }

    set setup ""
    set room ""
    foreach inst $regs {
      set name [$inst getName]
      set launched ""
      set hold ""
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
          continue
        }
        set term [[$iterm getMTerm] getName]
        set pin [sta::find_pin "$name/$term"]
        if {[$iterm isOutputSignal]} {
          set slack [get_property $pin slack_max]
          if {$launched eq "" || $slack < $launched} {
            set launched $slack
          }
          continue
        }
        if {![$iterm isInputSignal] || $term eq "CLK"} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$setup eq "" || $slack < $setup} {
          set setup $slack
        }
        if {$term ne "SI"} {
          set slack [get_property $pin slack_min]
          if {$hold eq "" || $slack < $hold} {
            set hold $slack
          }
        }
      }
      set arrival [clock_rise_arrival "$name/CLK"]
      if {$launched eq "" || $hold eq "" || $arrival eq ""} {
        set room 0
        break
      }
      set bound [expr {min($launched - $margin_ps, $hold - $margin_ps, $latest - $arrival)}]
      if {$room eq "" || $bound < $room} {
        set room $bound
      }
    }
    if {$setup eq "" || $setup >= 0} {
      continue
    }

    set levels [expr {min($max_levels, int(ceil(($margin_ps - $setup) / $step_ps)))}]
    while {$levels > 0 && $levels * $step_ps > $room} {
      incr levels -1
    }
    if {$levels == 0} {
      lappend skipped [format "%s (setup %.1f ps, room %.1f ps)" $net_name $setup $room]
      continue
    }

    # Pads ahead of the leaf buffer's input, at the buffer
    set box [$driver getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set input [sta::find_pin "[$driver getName]/A"]
    for {set level 0} {$level < $levels} {incr level} {
      set inserted [insert_buffer -buffer_cell $pad_cell -load_pins [list $input] -location $location \
        -buffer_name useful_skew_pad -net_name useful_skew_pad_net]
      [[[$block findInst [get_full_name $inserted]] findITerm Y] getNet] setSigType CLOCK
      incr pads
    }
    utl::info FLW 951 [format "Useful skew: %d pads ahead of %s, whose %d registers miss setup by up to %.1f ps with %.1f ps of room." \
      $levels [$driver getName] [llength $regs] [expr {-$setup}] $room]
    incr moved
  }
  foreach line $skipped {
    utl::info FLW 953 "Useful skew: no room on $line."
  }
  utl::info FLW 952 [format "Useful skew: %d pads on %d leaves; %d leaves with a setup miss left as they are; latest register clock arrival %.1f ps." \
    $pads $moved [llength $skipped] $latest]
  return $pads
}
