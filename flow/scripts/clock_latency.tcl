# Clock latency and hold buffers

# Return the latest rising clock arrival at a pin, in ps
proc clock_rise_arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Hold buffers, by the kind of their chain's end
proc chain_end_kind {inst} {
  set seen {}
  set pending [list $inst]
  set kind data
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend seen [$current getName]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]] && [lsearch -exact $seen [$load getName]] < 0} {
        lappend pending $load
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set kind scan
      }
    }
  }
  return $kind
}

proc chain_start_is_port {inst} {
  set current $inst
  for {set step 0} {$step < 100} {incr step} {
    set net [[$current findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match input* [$driver getName]]} {
      return 1
    }
    if {![string match hold* [$driver getName]]} {
      return 0
    }
    set current $driver
  }
  return 0
}

# Write the register and macro clock arrivals and the hold buffers of the loaded design
proc write_clock_latency {path corner} {
  set block [ord::get_db_block]
  set report [open $path w]
  puts $report "corner $corner"

  # Register clock pins on core_clk and apb_clk
  set missing 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
      continue
    }
    set pin "[$inst getName]/CLK"
    set clocks [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]
    set arrival [clock_rise_arrival $pin]
    if {$arrival eq "" || [llength $clocks] != 1} {
      incr missing
      continue
    }
    puts $report [format "register %s %s %.1f" [lindex $clocks 0] [$inst getName] $arrival]
  }
  puts $report "unclocked $missing"

  # Macro clock pins
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [$iterm getNet] eq "NULL" || ![llength [get_property [get_pins $name] clocks]]} {
        continue
      }
      puts $report [format "macro %s %.1f" $name [clock_rise_arrival $name]]
    }
  }

  # Hold buffers by kind
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    if {[chain_start_is_port $inst]} {
      set kind port
    } else {
      set kind [chain_end_kind $inst]
    }
    puts $report "hold [$inst getName] $kind"
  }
  puts $report "end"
  close $report
  puts "clock_latency: wrote $path"
}
