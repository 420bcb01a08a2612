# Scan input ties and supplies after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Collect the scan flops whose SI is still tied low, with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || ![string match scan_tie_net_* [$net getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drop the ties of the floorplan, which grouped the flops by name
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match scan_tie_net_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}

# Gather the flops in 10 um squares and tie each run of up to 16 in a square to one tie
# cell at the run's centre, so that every tie net stays within its square
set square [expr {10 * [$block getDbUnitsPerMicron]}]
array set squares {}
foreach flop $flops {
  lappend squares([expr {[lindex $flop 1] / $square}],[expr {[lindex $flop 2] / $square}]) $flop
}
set group 0
foreach key [lsort [array names squares]] {
  set members $squares($key)
  for {set first 0} {$first < [llength $members]} {incr first 16} {
    set run [lrange $members $first [expr {$first + 15}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap flop $run {lindex $flop 1}]] / double([llength $run]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap flop $run {lindex $flop 2}]] / double([llength $run]))}]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$group]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_tie_net_$group]
    [$tie findITerm L] connect $net
    foreach flop $run {
      [[lindex $flop 0] findITerm SI] connect $net
    }
    incr group
  }
}
utl::info FLW 950 "Tied SI of [llength $flops] scan flops to $group tie cells by location."

# Connect the supplies of the cells that port buffering, timing-driven placement and the ties added
global_connect
