# Hand-off view read-back

set step $::env(READ_STEP)
set views $::env(READ_VIEWS)

proc result {args} {
  puts "RESULT [join $args]"
}

proc read_corner_libs {libs corner} {
  set stream [open $libs/libset.mk r]
  set fragment [read $stream]
  close $stream
  set prefix [dict get {slow WC fast BC} $corner]
  if {![regexp -line "^export ${prefix}_NLDM_LIB_FILES = (.*)$" $fragment -> cell_libs]
      || ![regexp -line {^export ADDITIONAL_LIBS = (.*)$} $fragment -> macro_libs]} {
    error "No $corner Liberty files in $libs/libset.mk."
  }
  foreach lib [concat $cell_libs $macro_libs] {
    read_liberty [file join $libs [file tail $lib]]
  }
}

# Worst slack and data arrival of the paths from or to some ports
proc port_paths {name direction ports delay} {
  if {[llength $ports] == 0} {
    error "No ports in the group $name."
  }
  set ends [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    result paths $name $delay none
    return
  }
  set worst ""
  set count 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "INF" || $slack eq ""} continue
    incr count
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      set worst [list $slack $arrival [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    result paths $name $delay none
    return
  }
  result paths $name $delay $count {*}$worst
}

# Abstract, in OpenROAD
if {$step eq "abstract"} {
  read_lef $::env(READ_TECH_LEF)
  read_lef $views/falcon_rpl.lef
  set master [[ord::get_db] findMaster falcon_rpl]
  if {$master eq "NULL"} {
    error "No macro falcon_rpl in $views/falcon_rpl.lef."
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  result size $width $height [$master getType]

  # List pin shapes by edge
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        set edge inside
        if {$x0 <= 0.001} {
          set edge west
        } elseif {$x1 >= $width - 0.001} {
          set edge east
        } elseif {$y1 >= $height - 0.001} {
          set edge north
        } elseif {$y0 <= 0.001} {
          set edge south
        }
        result pin [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] $edge $x0 $y0 $x1 $y1
      }
    }
  }

  # List obstructions
  foreach box [$master getObstructions] {
    result obstruction [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
  puts "readback: abstract read"
  exit
}

set corner $::env(READ_CORNER)

# Netlist, parasitics and functional constraints, in OpenSTA
if {$step eq "netlist"} {
  read_corner_libs $::env(READ_LIBS) $corner
  read_verilog $views/falcon_rpl.v
  link_design falcon_rpl
  result instances [llength [get_cells *]]
  read_spef $views/falcon_rpl.spef
  source $views/falcon_rpl_func.sdc
  puts "readback: netlist, parasitics and constraints read at $corner"

  # Accept an unannotated driver only where its net has no load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated 0
  set loaded 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "Unannotated driver $name is neither a pin nor a port."
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
      puts "readback: unannotated driver $name has loads"
    }
  }
  result unannotated $unannotated $loaded

  # Measure the register clock arrivals, midway between early and late, without the macros
  foreach clock {core_clk apb_clk} {
    set sum 0.0
    set count 0
    set least ""
    set most ""
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
      if {[string match "fake*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
      if {$least eq "" || $early < $least} {
        set least $early
      }
      if {$most eq "" || $late > $most} {
        set most $late
      }
    }
    if {$count == 0} {
      error "No registers on $clock."
    }
    result latency $clock [expr {$sum / $count}] $least $most $count
  }

  # Time the port groups on the flat netlist
  foreach {name inputs outputs} $::env(READ_GROUPS) {
    foreach delay {max min} {
      if {$inputs ne ""} {
        port_paths $name-in from [get_ports $inputs] $delay
      }
      if {$outputs ne ""} {
        port_paths $name-out to [get_ports $outputs] $delay
      }
    }
  }

  # Find each chain's ports and flops
  set stream [open $views/falcon_rpl_chains.txt r]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line number scan_in scan_out
    if {[get_ports -quiet $scan_in] eq "" || [get_ports -quiet $scan_out] eq ""} {
      error "Chain $number names ports $scan_in and $scan_out that the netlist lacks."
    }
  }
  close $stream
  set stream [open $views/scan_chains.txt r]
  set number ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> number]} {
      dict set found $number 0
    } elseif {$number ne "" && ![string match "#*" $line] && [string trim $line] ne ""} {
      set cell [get_cells -quiet [string map {\\ {}} [string trim $line]]]
      if {$cell ne "" && [string match "SDFH*" [get_property $cell ref_name]]} {
        dict incr found $number
      }
    }
  }
  close $stream
  dict for {number count} $found {
    result chain $number $count
  }
  exit
}

# Shift constraints on the netlist, in OpenSTA
if {$step eq "shift"} {
  read_corner_libs $::env(READ_LIBS) $corner
  read_verilog $views/falcon_rpl.v
  link_design falcon_rpl
  source $views/falcon_rpl_shift.sdc
  foreach clock [all_clocks] {
    result clock [get_name $clock] [get_property $clock period]
  }
  exit
}

# Timing model of one corner, in OpenSTA, around a wrapper of the block
if {$step eq "model"} {
  read_liberty $views/falcon_rpl_$corner.lib
  read_verilog $::env(READ_WRAPPER)
  link_design falcon_rpl_wrapper
  puts "readback: $corner model read"

  # Clocks at the block's pins and at its neighbours' registers, which the chip's tree
  # clocks with the block's own mean register arrival
  create_clock -name core_clk -period 1111 [get_ports core_clk]
  create_clock -name apb_clk -period 10000 [get_ports apb_clk]
  create_clock -name core_outside -period 1111
  create_clock -name apb_outside -period 10000
  set_clock_latency $::env(READ_CORE_LATENCY) [get_clocks core_outside]
  set_clock_latency $::env(READ_APB_LATENCY) [get_clocks apb_outside]
  set_clock_uncertainty -setup 35 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_clock_groups -asynchronous -group {core_clk core_outside} -group {apb_clk apb_outside}
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # Apply the port budgets
  set_load 4 [all_outputs]
  foreach {name inputs outputs clock budget load} $::env(READ_BUDGETS) {
    if {$inputs ne ""} {
      set_input_delay -max $budget -clock $clock [get_ports $inputs]
      set_input_delay -min 0 -clock $clock [get_ports $inputs]
    }
    if {$outputs ne ""} {
      set_output_delay -max $budget -clock $clock [get_ports $outputs]
      set_output_delay -min 0 -clock $clock [get_ports $outputs]
      set_load $load [get_ports $outputs]
    }
  }

  # Time the port groups on the model
  foreach {name inputs outputs clock budget load} $::env(READ_BUDGETS) {
    foreach delay {max min} {
      if {$inputs ne ""} {
        port_paths $name-in from [get_ports $inputs] $delay
      }
      if {$outputs ne ""} {
        port_paths $name-out to [get_ports $outputs] $delay
      }
    }
  }
  exit
}

error "Unknown read-back step $step."
