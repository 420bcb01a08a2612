# Timing ECO on the routed database
#
# Reads the finished database of ECO_FROM with its extracted parasitics at both corners,
# splits the clock nets with a slow edge at a register, repairs slew and capacitance,
# setup and then hold, with estimates for the nets that the repair changes,
# legalizes, routes every signal net but the unchanged clock nets again from the global
# routes, refills and writes 6_1_fill.odb and .sdc to this variant's results.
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
  set ::env(SETUP_SLACK_MARGIN) 10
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
# instances are dropped, and so are the signal wires of their neighbours: an unchanged
# cell within ECO_NEIGHBOUR_UM of a changed one in its own row or the rows above and
# below. In three attempts on r07 and r08 that dropped the changed nets alone, the router
# stopped with DRT-1231 on a pin of an unchanged flop beside a new cell, whose wire had
# ended at an access point that the new cell had taken. If the router still stops, the
# fallbacks drop every signal wire but those of unchanged clock nets, then every wire.
# Rerouting the clock nets moved slack by 14 ps of setup and 31 ps of hold at FF in r09,
# because the tree's delays then changed after the repair that had allowed for them.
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
set neighbours {}
foreach inst $changed_insts {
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
        if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1} {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
}
set neighbour_nets {}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set neighbour_nets [$net getName] 1
    }
  }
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

set dropped [eco_drop_wires [list {net} {
  upvar #0 changed_nets changed neighbour_nets neighbour
  expr {![dict exists $changed [$net getName]] && ![dict exists $neighbour [$net getName]]}
}]]
utl::info FLW 994 "ECO: [llength $changed_insts] changed instances, [dict size $neighbours] neighbours; dropped the wires of $dropped nets and kept the rest."

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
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

