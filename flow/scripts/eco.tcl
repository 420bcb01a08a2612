# Timing ECO on the routed database
#
# Reads the finished database of ECO_FROM with its extracted parasitics at both corners,
# repairs setup and then hold, legalizes, reroutes only the nets whose pins were added,
# resized or moved, refills and writes 6_1_fill.odb and .sdc to this variant's results.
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

# Drop the wires of every net on an instance that is new, resized or moved, and on its
# neighbours in the row. A changed neighbour can take the last access point of an
# unchanged cell's pin, which stopped the detailed route of run r07 with DRT-1231.
set changed 0
array set dropped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  incr changed
  set box [$inst getBBox]
  set nearby [list $inst]
  for {set x [expr {[$box xMin] / $column - 1}]} {$x <= [$box xMax] / $column + 1} {incr x} {
    if {[info exists place_index([$box yMin],$x)]} {
      lappend nearby {*}$place_index([$box yMin],$x)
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
utl::info FLW 991 "ECO: $changed instances new, resized or moved; [array size dropped] nets on them and their neighbours to route again."
if {$changed == 0} {
  utl::info FLW 992 "ECO: nothing to repair."
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

