# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net, which the clock gates already use
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 910 "Port scan_en is missing."
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Collect the flops to swap, leaving out the reset synchronizers
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} $master_name -> drive threshold]} {
    continue
  }
  if {[regexp {reset_sync} [$inst getName]]} {
    incr kept
    continue
  }
  lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$threshold]
}

# Replace each flop by its scan twin under the same name. SI is tied low until the
# chains are stitched; one tie cell serves 16 flops to keep the tie nets short.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_net NULL
set swapped 0
foreach flop [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
  lassign $flop inst scan_name
  if {$swapped % 16 == 0} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$swapped / 16}]]
    set tie_net [odb::dbNet_create $block scan_tie_net_[expr {$swapped / 16}]]
    [$tie findITerm L] connect $tie_net
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
utl::info FLW 911 "Swapped $swapped flops to SDFH, kept $kept reset synchronizer flops."
