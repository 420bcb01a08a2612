# Timing ECO on the routed database
#
# Reads the finished database of ECO_FROM with its extracted parasitics at both corners,
# splits the clock nets with a slow edge at a register, repairs setup and then hold,
# legalizes, reroutes the nets whose pins were added, resized or moved and those of their
# neighbours, refills and writes 6_1_fill.odb and .sdc to this variant's results.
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
if {![grt::have_routes]} {
  utl::info FLW 993 "ECO: the database holds no global routes; routing globally for the guides."
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
}
global_route -start_incremental

# Split the clock nets whose register clock pins see a slow edge. Run r08's worst clock
# pin read 115.3 ps at SS here and 108.4 ps at TT in sign-off, so on these wire-bound
# leaves SS reads about 6% above TT. A bound of 55 ps at SS keeps them about 8 ps under
# sign-off's limit of 60 ps at TT.
source [file join [file dirname [info script]] clock_split.tcl]
clock_split_slow_nets 55 BUFx12f_ASAP7_75t_L

# Repair slew and capacitance on the extracted parasitics, with a margin
repair_design -slew_margin 10 -cap_margin 10
repair_timing_helper -setup -max_iterations $::env(ECO_SETUP_ITERATIONS)
repair_timing_helper -hold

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

# Index the placed instances by row and 2 um column
set dbu [$block getDbUnitsPerMicron]
set column [expr {2 * $dbu}]
array set place_index {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $column}]} {$x <= [$box xMax] / $column} {incr x} {
    lappend place_index([$box yMin],$x) $inst
  }
}

# Return the nets of an instance
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Drop the wires of every net on an instance and on its neighbours: the cells within one
# 2 um column of it in its own row and in the rows above and below. A changed neighbour can
# take the last access point of an unchanged cell's pin, which stopped the detailed route
# of run r07 with DRT-1231 on a flop beside a changed cell, and that of r08 with the row
# neighbours alone dropped.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set dropped {}
proc drop_around {inst} {
  global block column row_height place_index dropped
  set box [$inst getBBox]
  set nearby [list $inst]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    for {set x [expr {[$box xMin] / $column - 1}]} {$x <= [$box xMax] / $column + 1} {incr x} {
      if {[info exists place_index($y,$x)]} {
        lappend nearby {*}$place_index($y,$x)
      }
    }
  }
  foreach other [lsort -unique $nearby] {
    foreach net [signal_nets $other] {
      set net_name [$net getName]
      if {![info exists dropped($net_name)]} {
        set dropped($net_name) 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  incr changed
  drop_around $inst
}
utl::info FLW 991 "ECO: $changed instances new, resized or moved; [array size dropped] nets on them and their neighbours to route again."
if {$changed == 0} {
  utl::info FLW 992 "ECO: nothing to repair."
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route. Where it stops on a pin without an access point (DRT-1231), drop the
# wires on and around that pin's instance as well and route again. The database keeps its
# wires until a route completes, so each attempt starts from the same state.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
set attempts 4
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    lappend pins $pin
  }
  if {$pins eq "" || $attempt >= $attempts} {
    utl::error FLW 995 "ECO: detailed route attempt $attempt failed: $message"
  }
  set before_count [array size dropped]
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 996 "ECO: no instance for pin $pin of DRT-1231."
    }
    drop_around $inst
  }
  utl::info FLW 994 "ECO: detailed route attempt $attempt stopped at [join $pins {, }] without an access point; [expr {[array size dropped] - $before_count}] more nets to route again."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

