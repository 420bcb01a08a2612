# Pin placement from the pin-order files

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Read an order file, expanding bus ranges such as out_data[0:127] in the order written
proc read_pin_order {path} {
  set names {}
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $line
    }
  }
  close $stream
  return $names
}

# Snap a coordinate to a layer's track grid
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set west [read_pin_order $::env(PIN_ORDER_DIR)/west.txt]
set east [read_pin_order $::env(PIN_ORDER_DIR)/east.txt]
set north [read_pin_order $::env(PIN_ORDER_DIR)/north.txt]

# Check that every port is listed exactly once
set listed [concat $west $east $north]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set missing [lmap port $ports {expr {$port in $listed ? [continue] : $port}}]
set unknown [lmap name $listed {expr {$name in $ports ? [continue] : $name}}]
if {[llength $missing] || [llength $unknown] || [llength [lsort -unique $listed]] != [llength $listed]} {
  utl::error FLW 920 "Pin-order files do not match the ports: missing {$missing}, unknown {$unknown}."
}

# Spread the west and east pins on M4 above the bank row, south to north
set dbu [$block getDbUnitsPerMicron]
set x_west [expr {double([$die xMin]) / $dbu}]
set x_east [expr {double([$die xMax]) / $dbu}]
set y_north [expr {double([$die yMax]) / $dbu}]
foreach {names x} [list $west $x_west $east $x_east] {
  set pitch [expr {($::floorplan(pin_top) - $::floorplan(pin_bottom)) / ([llength $names] - 1)}]
  if {$pitch < 0.144} {
    utl::error FLW 921 "Side pitch of $pitch um is below three M4 tracks."
  }
  set index 0
  foreach name $names {
    set y [on_track [expr {$::floorplan(pin_bottom) + $index * $pitch}] 0.012 0.048]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary
    incr index
  }
}

# Spread the north pins on M5 with core_clk at the centre of the edge
set centre [lsearch -exact $north core_clk]
set reach [expr {max($centre, [llength $north] - 1 - $centre)}]
set core [$block getCoreArea]
set half_span [expr {(double([$core dx]) / $dbu) / 2 - 5.0}]
set pitch [expr {min(1.2, $half_span / $reach)}]
set index 0
foreach name $north {
  set x [on_track [expr {$::floorplan(centre) + ($index - $centre) * $pitch}] 0.012 0.048]
  place_pin -pin_name $name -layer M5 -location [list $x $y_north] -pin_size {0.024 0.24} -force_to_die_boundary
  incr index
}
utl::info FLW 922 "Placed [llength $west] west, [llength $east] east and [llength $north] north pins."
