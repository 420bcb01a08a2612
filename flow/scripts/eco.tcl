# Timing ECO on the routed database
#
# Reads the finished database of ECO_FROM with its extracted parasitics at both corners,
# keeps each input port's net to its input buffer, splits the clock nets with a slow edge
# at a register, clocks leaves whose registers miss setup later where they have room
# (useful_skew.tcl), repairs slew and capacitance,
# setup and then hold, with estimates for the nets that the repair changes,
# legalizes, routes the changed nets and the signal nets of their neighbours again and
# keeps every other wire, refills and writes 6_1_fill.odb and .sdc to this variant's
# results.
# The stock final report and GDS stages then run on it.

source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(ECO_FROM)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $from/6_final.odb
read_sdc $from/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
read_spef -corner slow $from/6_final.spef
read_spef -corner fast $from/6_final.spef

utl::info FLW 990 "ECO: timing of $from/6_final.odb on its extracted parasitics."
source [file join [file dirname [info script]] timing_summary.tcl]

# Note each instance's master and place before the repair
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Note each net's pins, so that a net whose connections the repair changed is routed
# again even where all its instances stayed where they were (a buffer removed between two
# unchanged cells joins their nets)
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set net_before {}
foreach net [$block getNets] {
  set net_before([$net getName]) [eco_net_pins $net]
}

remove_fillers

# Keep each input port's net to its input buffer. The repair at global routing cloned a
# driver onto the out_ready port net in r13 (clone17217, 22 um from the port), which
# loaded the port with 16 fF and cost the out_ready paths 45 ps at the port and a slow
# edge at the input buffer. Other loads on a port net move to the output of its input
# buffer, which drives the same value.
proc eco_isolate_ports {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set buffer ""
    set others {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$buffer eq "" && [string match input* [$inst getName]]
          && [string match BUF* [[$inst getMaster] getName]]} {
        set buffer $inst
      } else {
        lappend others $iterm
      }
    }
    if {$buffer eq "" || ![llength $others]} {
      continue
    }
    set out [[$buffer findITerm Y] getNet]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $out
      incr moved
      utl::info FLW 985 "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from port [$bterm getName] to the output of [$buffer getName]."
    }
  }
  return $moved
}
eco_isolate_ports

# Split the clock nets whose register clock pins see a slow edge. The three pins over
# the limit in r08 read 115.3, 80.4 and 80.2 ps at SS here, and 108.4, 72.4 and 72.2 ps
# at TT in sign-off: on these wire-bound leaves SS reads 6 to 11% above TT. A bound of
# 55 ps at SS keeps them under 52 ps at TT, against sign-off's limit of 60 ps. The split
# runs before any estimate is set: with one set, insert_buffer legalizes the new buffer
# at once, and that stopped the session (SIGFPE in dpl::Opendp::pointOffMacro). It runs
# before the global route too, which then routes the new nets: routing them with
# global_route -end_incremental left other nets' routes short of their pins (RSZ-0074).
source [file join [file dirname [info script]] clock_split.tcl]
clock_split_slow_nets 55 BUFx12f_ASAP7_75t_L

# ECO_WIRE_SPLIT_PS splits the single-load nets of 50 um or more whose load is over that
# bound at SS (wire_split.tcl), for the same reason before any estimate
if {[env_var_exists_and_non_empty ECO_WIRE_SPLIT_PS]} {
  source [file join [file dirname [info script]] wire_split.tcl]
  wire_split_slow_nets $::env(ECO_WIRE_SPLIT_PS) 50 BUFx12f_ASAP7_75t_L 1.0
}

# Clock the leaves whose registers miss setup later, where the paths that they launch
# and their hold allow it (useful_skew.tcl), for the same reason before any estimate. On
# the base of r13, the repair alone left -25.7 ps at SS, on the out_data registers of
# the egress behind out_ready (a port input with 391 ps of the period), whose own paths
# had 80 to 166 ps of setup slack and 53 to 73 ps of hold slack at their data inputs.
source [file join [file dirname [info script]] useful_skew.tcl]
useful_skew_delay_leaves $::env(ECO_SKEW_MARGIN) 16 3 BUFx4f_ASAP7_75t_L

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
global_route -start_incremental

# Parasitics for the repair: the extracted ones for every net that the repair leaves as it
# is, and estimates for the nets that it changes or makes. Without an estimate, the
# resizer gave each new net no wire at all (EST-0027), so the first round of r10 repaired
# hold at FF to +10 ps and lost 31 ps in its route. read_spef after the estimate puts the
# extracted parasitics back on every net; the resizer then estimates only the nets that
# it touches. Estimates from global routes would also follow the detours that the router
# takes around the bank macros (u_cell_buffer/g_bank[0].u_bank_lo/net20536: 320 um of
# wire for 102 um between its pins), but they stopped the repair (below).
proc eco_parasitics {src from} {
  global before
  set block [ord::get_db_block]
  estimate_parasitics -$src
  read_spef -corner slow $from/6_final.spef
  read_spef -corner fast $from/6_final.spef
  # The nets at new instances are estimated again: those of the clock split still carry
  # extracted parasitics that reach the sinks that moved to the new buffers
  set nets 0
  foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set net [get_nets -of_objects $pin]
        if {$net ne ""} {
          est::estimate_parasitic_net $net
          incr nets
        }
      }
    }
  }
  utl::info FLW 993 "ECO: extracted parasitics on unchanged nets, estimates from $src on changed\
    ones and on the $nets nets at the pins of new instances."
}

# Repair slew and capacitance on the extracted parasitics, with a margin. Setup is
# repaired to 10 ps, since the block is routed again after the repair: a full route
# from the same guides moved slack by up to 7 ps on another ASAP7 block.
source [file join [file dirname [info script]] slew_upsize.tcl]
proc eco_repair {} {
  repair_design -slew_margin 20 -cap_margin 20
  slew_upsize_drivers 320 0.9 2.5
  set ::env(SETUP_SLACK_MARGIN) [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 10}]
  # With an estimate set, removing a buffer makes the incremental global router join the
  # routes of two nets, and on the base of r09 it found no segment at a pin (GRT-0703)
  set ::env(SKIP_BUFFER_REMOVAL) 1
  repair_timing_helper -setup -max_iterations $::env(ECO_SETUP_ITERATIONS)
  repair_timing_helper -hold
}

# Estimates from global routes stopped the repair on the base of r09: a net whose stored
# global route misses some of its pins stops it when it rebuffers that net (RSZ-0074;
# seen after two ECO rounds too), and so did the incremental router once that had
# happened (GRT-0703). Estimates from placement follow no detour, but give every changed
# net its wire.
eco_parasitics placement $from
source [file join [file dirname [info script]] timing_summary.tcl]
eco_repair
source [file join [file dirname [info script]] timing_summary.tcl]

# Lock the instances that the repair left as they were, so that legalization moves only
# new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the instances that are new, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists before($name)] || $before($name) ne $now} {
    incr changed
  }
}
utl::info FLW 991 "ECO: $changed instances new, resized or moved."
if {$changed == 0} {
  utl::info FLW 992 "ECO: nothing to repair."
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route only what the ECO changed. The wires of the nets on new, resized or moved
# instances are dropped, and so are the signal wires of the neighbours of every instance
# that a dropped net reaches: an unchanged cell within ECO_NEIGHBOUR_UM of it in its own
# row or the rows above and below. In three attempts on r07 and r08 that dropped the
# changed nets alone, the router stopped with DRT-1231 on a pin of an unchanged flop
# beside a new cell, whose wire had ended at an access point that the new cell had taken.
# In r13, with the neighbours of the changed instances only, it stopped with DRT-1231 on
# u_read_lanes/lane_data[430]/SE, 20% into its first iteration. In the router, that error
# means that none of the pin's access points lies in the routing window that holds the
# pin; why this pin's did not was not found. A later run of the same repair changed no
# cell within 3 um of that flop, so the pin was likely reached by a dropped net from far
# away, among neighbours whose wires had all been kept. If the router stops on DRT-1231
# all the same, the nets of the named pin's instance and its neighbours are dropped too and the
# route starts again, up to three times; after that the fallbacks drop every signal wire
# but those of unchanged clock nets, then every wire. Rerouting the clock nets moved slack
# by 14 ps of setup and 31 ps of hold at FF in r09, because the tree's delays then changed
# after the repair that had allowed for them.
set changed_nets {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set changed_nets [$net getName] 1
    }
  }
}

set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed_nets $name]} {
    continue
  }
  if {![info exists net_before($name)] || $net_before($name) ne [eco_net_pins $net]} {
    dict set changed_nets $name 1
    incr rewired
  }
}
utl::info FLW 997 "ECO: $rewired nets with new connections on unchanged instances."

# Neighbours, found through buckets of one row height by ECO_NEIGHBOUR_UM
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {int($::env(ECO_NEIGHBOUR_UM) * $dbu)}]
set buckets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  for {set bin [expr {[$box xMin] / $reach}]} {$bin <= [$box xMax] / $reach} {incr bin} {
    dict lappend buckets "$row $bin" $inst
  }
}

# The signal nets of the neighbours of the given instances, added to the dict named by
# nets_var
proc eco_neighbour_nets {insts nets_var} {
  global buckets row_height reach
  upvar 1 $nets_var nets
  set seen {}
  foreach inst $insts {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      for {set bin [expr {$x0 / $reach}]} {$bin <= $x1 / $reach} {incr bin} {
        if {![dict exists $buckets "$r $bin"]} {
          continue
        }
        foreach other [dict get $buckets "$r $bin"] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [dict exists $seen [$other getName]]} {
            continue
          }
          dict set seen [$other getName] 1
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
              dict set nets [$net getName] 1
            }
          }
        }
      }
    }
  }
  return [dict size $seen]
}

# Every instance that a changed net reaches
set reached {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set reached [[$iterm getInst] getName] [$iterm getInst]
  }
}
foreach inst $changed_insts {
  dict set reached [$inst getName] $inst
}
# ECO_DROP_SCOPE=changed takes the neighbours of the changed instances only, as the first
# ECO of r13 did: the route then starts from far fewer dropped nets (r13's second round
# routed in 2 h 21 min against 3 h 38 min for its first), and the DRT-1231 retry below
# serves where a pin is left without access. Both rounds of the Makefile use it.
set neighbour_nets {}
if {[env_var_equals ECO_DROP_SCOPE changed]} {
  set neighbours [eco_neighbour_nets $changed_insts neighbour_nets]
} else {
  set neighbours [eco_neighbour_nets [dict values $reached] neighbour_nets]
}

proc eco_drop_wires {keep} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [apply $keep $net]} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
  return $dropped
}

# Kept signal wires that touch a pin on a global-routing cell edge away from the pin's
# access point. The router's search-and-repair windows end on those edges, so a window
# can hold such a wire's end on the pin but not the access point, and the router then
# stops with DRT-1231. On r16's base, 167 signal pins on 158 nets are touched so, and
# both pins that stopped an ECO route on that base are among them
# (u_egress/g_entry[9].beat[95]/SE and u_read_lanes/fields1[23]/D,
# runs/r17_eco_route.rst). Their wires are dropped, so that the router ends each of them
# on an access point. Clock wires are kept, because the repair above counts on their
# delays.
proc eco_pin_point {inst x y} {
  lassign [$inst getLocation] left bottom
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 {return [list [expr {$left + $x}] [expr {$bottom + $y}]]}
    MX {return [list [expr {$left + $x}] [expr {$bottom + $height - $y}]]}
    MY {return [list [expr {$left + $width - $x}] [expr {$bottom + $y}]]}
    R180 {return [list [expr {$left + $width - $x}] [expr {$bottom + $height - $y}]]}
  }
  error "ECO: no pin transform for [$inst getName] in orientation [$inst getOrient]."
}

proc eco_gcell_edge_nets {nets_var} {
  upvar 1 $nets_var nets
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set edges_x {}
  set edges_y {}
  foreach x [$grid getGridX] {
    dict set edges_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set edges_y $y 1
  }
  set pins 0
  set clock_pins 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Wire points on a cell edge
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
          $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        lassign [$decoder getPoint] x y
        if {[dict exists $edges_x $x] || [dict exists $edges_y $y]} {
          lappend points [list $x $y]
        }
      }
    }
    if {![llength $points]} {
      continue
    }

    # Points on a pin shape other than its access point
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set access {}
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] x y
        lappend access [eco_pin_point $inst $x $y]
      }
      set touched 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getType] ne "ROUTING"} {
            continue
          }
          lassign [eco_pin_point $inst [$shape xMin] [$shape yMin]] x0 y0
          lassign [eco_pin_point $inst [$shape xMax] [$shape yMax]] x1 y1
          foreach point $points {
            lassign $point x y
            if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)
                && $point ni $access} {
              set touched 1
            }
          }
        }
      }
      if {!$touched} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        incr clock_pins
      } else {
        incr pins
        dict set nets [$net getName] 1
      }
    }
  }
  utl::info FLW 988 "ECO: $pins signal pins on [dict size $nets] kept nets are touched on a global-routing\
    cell edge away from their access point, and their wires are dropped; $clock_pins such clock pins\
    keep their wires."
}
set edge_nets {}
eco_gcell_edge_nets edge_nets

set dropped [eco_drop_wires [list {net} {
  upvar #0 changed_nets changed neighbour_nets neighbour edge_nets edge
  expr {![dict exists $changed [$net getName]] && ![dict exists $neighbour [$net getName]]
    && ![dict exists $edge [$net getName]]}
}]]
utl::info FLW 994 "ECO: [llength $changed_insts] changed instances, [dict size $reached] instances on changed nets, $neighbours neighbours; dropped the wires of $dropped nets and kept the rest."

# The repaired and legalized database before the route, from which the route can start again
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
if {[env_var_equals ECO_PLACE_ONLY 1]} {
  utl::info FLW 998 "ECO: ECO_PLACE_ONLY is set; stopping before the route."
  exit
}

# The pin that the router last named in DRT-1231, from this step's log
proc eco_pin_without_access {} {
  set log [file join $::env(LOG_DIR) 6_0_eco.log]
  if {![file exists $log]} {
    return ""
  }
  set stream [open $log r]
  set text [read $stream]
  close $stream
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $found]} {
    return ""
  }
  return [lindex $found end]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
set routed 0
for {set attempt 1} {$attempt <= 4 && !$routed} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    set routed 1
    break
  }
  set pin [eco_pin_without_access]
  set inst [$block findInst [file dirname $pin]]
  if {$attempt == 4 || ![string match *DRT-1231* $message] || $pin eq "" || $inst eq "NULL"} {
    break
  }
  set more {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set more [$net getName] 1
    }
  }
  eco_neighbour_nets [list $inst] more
  set dropped [eco_drop_wires [list {net} {
    upvar #0 more extra
    expr {![dict exists $extra [$net getName]]}
  }]]
  utl::warn FLW 999 "ECO: the route stopped on DRT-1231 at $pin; dropped the wires of $dropped more nets at that instance and its neighbours, and routing again."
}
if {!$routed} {
  set dropped [eco_drop_wires [list {net} {
    upvar #0 changed_nets changed
    expr {[$net getSigType] eq "CLOCK" && ![dict exists $changed [$net getName]]}
  }]]
  utl::warn FLW 995 "ECO: detailed route of the changed nets stopped ($message); dropped $dropped more wires, keeping the unchanged clock nets, and routing again."
  if {[catch {detailed_route {*}$route_args} message]} {
    set dropped [eco_drop_wires [list {net} {expr 0}]]
    utl::warn FLW 996 "ECO: detailed route around the clock wires stopped ($message); dropped $dropped more wires and routing again."
    detailed_route {*}$route_args
  }
}

# Antenna repair as in the stock detailed-route step: up to five rounds of diodes and
# a new route
set antenna_rounds 0
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

