# Threshold-voltage ECO on the routed database
#
# Reads the finished database of ECO_FROM with its extracted parasitics at both corners
# and swaps RVT cells on the setup paths under ECO_VT_SETUP_MARGIN ps at SS to their LVT
# twins. In the kit's LEF an RVT cell and its LVT twin differ only in the threshold
# implant layers of their obstructions: size, pins and every routing shape are the same,
# so the swap moves no cell and changes no wire, and the extracted parasitics stay those
# of the routed database. The estimate of this round is therefore the routed timing,
# which the placement-and-route rounds (eco.tcl) could not give: in r22's second round the
# repair resized u_realigner/place13445 (45 loads) from BUFx6f to BUFx8 on a placement
# estimate of its net, and on the routed net the BUFx8 and the buffer behind it were
# 15.3 ps slower, which turned +13.5 ps on the estimate into -5.5 ps at sign-off.
#
# A swapped cell on a hold path at either corner under ECO_VT_HOLD_MARGIN ps is swapped
# back. The routed wires and the fill are kept, and 6_1_fill.odb and .sdc are written to
# this variant's results; the stock final report and GDS stages then run on it.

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
proc eco_vt_read_spef {from} {
  read_spef -corner slow $from/6_final.spef
  read_spef -corner fast $from/6_final.spef
}
eco_vt_read_spef $from

utl::info FLW 960 "Vt ECO: timing of $from/6_final.odb on its extracted parasitics."
source [file join [file dirname [info script]] timing_summary.tcl]

set setup_margin $::env(ECO_VT_SETUP_MARGIN)
set hold_margin $::env(ECO_VT_HOLD_MARGIN)
set max_rounds $::env(ECO_VT_ROUNDS)
set dont_use [expr {[env_var_exists_and_non_empty DONT_USE_CELLS] ? $::env(DONT_USE_CELLS) : {}}]

# The LVT twin of an RVT combinational cell that the flow may use, or ""
proc eco_vt_twin {inst} {
  global dont_use
  set cell [get_name [get_lib_cells -of_objects $inst]]
  if {![regsub {_ASAP7_75t_R$} $cell {_ASAP7_75t_L} twin]} {
    return ""
  }
  # Registers, clock gates and latches keep their cells: the flops and the tree are RVT
  # by the flow's first Vt, and their hold was repaired on that
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $cell]} {
    return ""
  }
  foreach pattern $dont_use {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  # Each corner's Liberty has the cell: replace_cell takes one of them, and the database
  # takes the master of that name
  set lib_cell [lindex [get_lib_cells -quiet */$twin] 0]
  if {$lib_cell eq ""} {
    return ""
  }
  return $lib_cell
}

# Instances with a data pin on the given path end, from its startpoint on: the launch
# clock path ahead of the startpoint is left out
proc eco_vt_path_insts {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set on 0
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {!$on} {
      if {$name eq $start} {
        set on 1
      }
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    lappend insts [get_cells -of_objects $pin]
  }
  return $insts
}

# Swap, round by round, the RVT cells on the worst path to each endpoint under the margin
array set swapped {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
  set count 0
  foreach path_end $ends {
    foreach inst [eco_vt_path_insts $path_end] {
      set name [get_full_name $inst]
      if {[info exists swapped($name)]} {
        continue
      }
      set twin [eco_vt_twin $inst]
      if {$twin eq ""} {
        continue
      }
      set swapped($name) [get_name [get_lib_cells -of_objects $inst]]
      replace_cell $inst $twin
      incr count
    }
  }
  set worst [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 1]
  utl::info FLW 961 "Vt ECO round $round: [llength $ends] endpoints under $setup_margin ps at SS,\
    $count cells swapped to LVT; setup WNS at SS now $worst ps."
  if {$count == 0} {
    break
  }
}

# Swap back each swapped cell on a hold path under the hold margin at either corner
set reverted 0
foreach corner {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
    foreach inst [eco_vt_path_insts $path_end] {
      set name [get_full_name $inst]
      if {[info exists swapped($name)]} {
        replace_cell $inst [lindex [get_lib_cells */$swapped($name)] 0]
        unset swapped($name)
        incr reverted
      }
    }
  }
}
utl::info FLW 962 "Vt ECO: [array size swapped] cells swapped to LVT; $reverted swapped back for hold\
  under $hold_margin ps."

# The swaps change no wire: the extracted parasitics are read again and the timing given
# on them is the routed timing
eco_vt_read_spef $from
utl::info FLW 963 "Vt ECO: timing after the swaps, on the routed database's extracted parasitics."
source [file join [file dirname [info script]] timing_summary.tcl]

# Every swapped cell keeps its place, orientation and status
set block [ord::get_db_block]
foreach name [lsort [array names swapped]] {
  set inst [$block findInst $name]
  utl::info FLW 964 "Vt ECO: $name $swapped($name) -> [[$inst getMaster] getName]."
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
