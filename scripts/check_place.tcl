# Placement checks for CI

set block_file $::env(CHECK_ODB)
set sdc_file $::env(CHECK_SDC)

# Read the slow corner and the design
foreach lib [lsort [glob $::env(CHECK_LIB_DIR)/*_SS_*.lib $::env(CHECK_LIB_DIR)/fake*.lib]] {
  read_liberty $lib
}
read_db $block_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints between markers, so that warnings about names are found in the log
puts "check_place: begin constraints $sdc_file"
read_sdc $sdc_file
puts "check_place: end constraints"

# List unconstrained endpoints and unclocked registers
puts "check_place: begin setup check"
check_setup -verbose -unconstrained_endpoints -no_clock
puts "check_place: end setup check"

# Check each macro's orientation, status and position
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      lappend problems "row [$row getName] underneath"
      break
    }
  }
  puts "check_place: macro [$inst getName] [expr {[llength $problems] ? "illegal: [join $problems {, }]" : "legal"}]"
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check_place: macro [$first getName] illegal: overlaps [$second getName]"
    }
  }
}

# Check that every supply pin is on its supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 20} {
        puts "check_place: supply [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
      incr unconnected
    }
  }
}
puts "check_place: supply pins unconnected $unconnected"

# Check that the grid reaches every macro and tap. Cells that global placement moved are
# not on their rows yet, so -floorplanning leaves out every instance that is not fixed. It
# also models each via array as one node, which takes a second a net against half a minute.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    puts "check_place: supply $net_name has no grid"
    continue
  }
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file $::env(CHECK_REPORT_DIR)/grid_$net_name.rpt} message]} {
    puts "check_place: supply $net_name grid broken: $message"
  } else {
    puts "check_place: supply $net_name grid checked"
  }
}
# Report the setup and hold times at one input of each macro master, with the constraints'
# check derates and with them set to 1
set derate_pins {fakeram_256x128 we_in fakeram7_256x32 we_in fakeregfile_128x64 wen_in}
proc check_time {pin min_max} {
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $min_max -format full -digits 3
  set report [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $report -> value]} {
    return none
  }
  return [expr {abs($value)}]
}
set derate_times {}
foreach {master pin_name} $derate_pins {
  set inst [lsearch -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] $master]
  if {$inst eq ""} {
    puts "check_place: derate $master no instance"
    continue
  }
  set pin [get_pins "[[lindex $inst 0] getName]/$pin_name"]
  lappend derate_times [list $master $pin [check_time $pin max] [check_time $pin min]]
}
foreach {master pin_name} $derate_pins {
  set_timing_derate -early -cell_check 1.0 [get_lib_cells */$master]
  set_timing_derate -late -cell_check 1.0 [get_lib_cells */$master]
}
foreach entry $derate_times {
  lassign $entry master pin setup hold
  puts "check_place: derate $master setup $setup [check_time $pin max] hold $hold [check_time $pin min]"
}
puts "check_place: done"
