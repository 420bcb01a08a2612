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

# Keep the wires of the clock nets that the ECO left alone, and drop every other signal
# wire. Rerouting the clock nets as well moved slack by 14 ps of setup and 31 ps of hold
# at FF in r09, because the tree's delays then changed after the repair that had
# allowed for them. Routing only the changed nets stopped with DRT-1231 (a pin of an
# unchanged flop without an access point) in three attempts on r07 and r08, so the
# other signal nets are routed again from the global routes.
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set changed_nets [$net getName] 1
    }
  }
}

set dropped 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_nets [$net getName]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy $wire
  incr dropped
}
utl::info FLW 994 "ECO: kept the wires of $kept clock nets, dropped $dropped; routing those again from the global routes."

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]

# Route the whole block again if the route around the kept clock wires stops
if {[catch {detailed_route {*}$route_args} message]} {
  utl::warn FLW 995 "ECO: detailed route around the kept clock wires stopped ($message); dropping every wire and routing again."
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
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

