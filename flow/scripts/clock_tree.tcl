# core_clk tree by placement region
#
# The specification's Clock section gives the derivation. clock_tree_prepare runs before
# the tree builder (pre_cts.tcl). It places each clock gate with its registers, clones a
# gate whose registers lie in several regions, and builds a trunk from the pin to a root
# buffer in each placement region. It returns the nets for the tree builder to build: the
# region roots' nets, the gates' outputs and apb_clk. clock_tree_balance runs after the
# tree builder (post_cts.tcl). It delays the early branches with pad buffers, so that
# every group of registers has the same mean latency. A group is the registers of one
# gate, or a region's ungated registers.

namespace eval ctree {
  # Placement regions, in um: {name xmin ymin xmax ymax}. The outline and the macros are
  # fixed (flow/floorplan.py), so the regions are too. Below the top of the bank macros
  # (86.2 um) and up to the band above them (110 um), each column holds one channel
  # between two macro pairs, with the read-data registers, write-queue entries and read
  # lanes that sit in it. Above 110 um: the writer (west), the scheduler, allocator and
  # register file (middle), and the egress FIFO and realigner (east).
  variable regions {
    col_w   0.0    0.0   37.4 110.0
    ch0     37.4   0.0   84.9 110.0
    ch1     84.9   0.0  132.3 110.0
    ch2    132.3   0.0  179.7 110.0
    ch3    179.7   0.0  227.2 110.0
    col_e  227.2   0.0  264.6 110.0
    top_w    0.0 110.0   90.0 179.3
    top_m   90.0 110.0  175.0 179.3
    top_e  175.0 110.0  264.6 179.3
  }
  # Trunk hubs below the pin at these heights (um), and the regions that branch off each.
  # Both lie outside every macro: the top macros start at 135 um, the bank macros end at
  # 86.2 um.
  variable hubs {
    {130.0 {top_w top_m top_e}}
    {100.0 {col_w ch0 ch1 ch2 ch3 col_e}}
  }
  variable buffer BUFx12f_ASAP7_75t_L
  variable pad_buffer BUFx4f_ASAP7_75t_L
  # Longest trunk wire between two buffers, um
  variable max_span 60.0
  # Branches whose group mean is within this of the latest are left alone, ps
  variable tolerance 6.0
  # A clock gate gets a clone in every other region that holds at least this many of its
  # registers; fewer join the nearest gate. A register that joins a gate in another region
  # gets a leaf net that runs around a macro: with 16, one bank-3 read-data register in
  # channel 2 was 87 ps later on the global routes than on the tree's estimate, and with 4,
  # 130 ps. With 1, no register does.
  variable min_clone 1
}

# Return the region that holds a point in database units
proc ctree::region_at {x y} {
  variable regions
  set dbu [dbu]
  foreach {region x0 y0 x1 y1} $regions {
    if {$x >= $x0 * $dbu && $x < $x1 * $dbu && $y >= $y0 * $dbu && $y < $y1 * $dbu} {
      return $region
    }
  }
  utl::error FLW 979 "Clock tree: no region holds ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um."
}

proc ctree::region_of_inst {inst} {
  lassign [$inst getLocation] x y
  return [region_at $x $y]
}

proc ctree::dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

# Return the macro whose box holds a point, or NULL
proc ctree::macro_at {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return $inst
      }
    }
  }
  return NULL
}

# Return the location of the instance nearest the centre of a list of instances
proc ctree::central_location {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best {}
  foreach x $xs y $ys {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  return [lrange $best 1 2]
}

proc ctree::make_buffer {name x y input_net} {
  variable buffer
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters from a point on a net to a point, along the horizontal then the vertical leg,
# at most max_span apart, none on a macro. Returns the net at the far end's driver input.
proc ctree::branch {name net x0 y0 x1 y1} {
  variable max_span
  set span [expr {$max_span * [dbu]}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $span)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    set macro [macro_at $x $y]
    if {$macro ne "NULL"} {
      # Step back along the leg to the macro's edge
      set box [$macro getBBox]
      if {$y == $y0} {
        set x [expr {$x1 > $x0 ? [$box xMin] - 2 * [dbu] : [$box xMax] + 2 * [dbu]}]
      } else {
        set y [expr {$y1 > $y0 ? [$box yMin] - 2 * [dbu] : [$box yMax] + 2 * [dbu]}]
      }
    }
    set net [make_buffer ${name}_rep$i $x $y $net]
  }
  return $net
}

proc ctree::centre {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Split a clock gate's registers by region. Each region with at least min_clone of them
# gets a gate of its own: the original gate for the largest, a clone on the same enable
# and test inputs for the others. Registers in smaller regions join the nearest of those.
# Returns a list of {gate region} pairs.
proc ctree::split_gate {gate} {
  variable min_clone
  variable clone_index
  if {![info exists clone_index]} {
    set clone_index 0
  }
  set block [ord::get_db_block]
  set gclk [[$gate findITerm GCLK] getNet]
  set by_region {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend by_region [region_of_inst [$iterm getInst]] $iterm
    }
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {region pins} $by_region {list $region [llength $pins]}]]
  set kept [lmap item $ranked {expr {[lindex $item 1] >= $min_clone ? [lindex $item 0] : [continue]}}]
  if {![llength $kept]} {
    set kept [list [lindex $ranked 0 0]]
  }
  set groups {}
  foreach region $kept {
    dict set groups $region [dict get $by_region $region]
  }
  dict for {region pins} $by_region {
    if {$region in $kept} {
      continue
    }
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      set best {}
      foreach other $kept {
        lassign [centre [lmap pin [dict get $groups $other] {$pin getInst}]] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $other]
        }
      }
      dict lappend groups [lindex $best 1] $iterm
    }
  }

  set result {}
  foreach region $kept {
    set pins [dict get $groups $region]
    if {$region eq [lindex $kept 0]} {
      set target $gate
    } else {
      set name ctree_gate_$clone_index
      incr clone_index
      set target [odb::dbInst_create $block [$gate getMaster] $name]
      foreach iterm [$gate getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[$mterm getName] eq "GCLK"} {
          set net [odb::dbNet_create $block ${name}_gclk]
          $net setSigType CLOCK
          [$target findITerm GCLK] connect $net
        } else {
          [$target findITerm [$mterm getName]] connect [$iterm getNet]
        }
      }
      set net [[$target findITerm GCLK] getNet]
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      utl::info FLW 978 "Clock tree: $name clones [$gate getName] for [llength $pins] registers in $region."
    }
    lassign [central_location [lmap pin $pins {$pin getInst}]] x y
    $target setLocation $x $y
    $target setPlacementStatus PLACED
    lappend result [list $target $region]
  }
  return $result
}

proc ctree::clock_tree_prepare {} {
  variable hubs
  set block [ord::get_db_block]
  set dbu [dbu]
  set port_net [[$block findBTerm core_clk] getNet]

  # Sinks on the port's net: register clock pins and clock gates
  array set sinks {}
  set gates {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend sinks([region_of_inst $inst]) $iterm
    }
  }

  # Each clock gate, and each clone, goes with its registers into their region
  set all_gates {}
  foreach gate $gates {
    foreach pair [split_gate $gate] {
      lassign $pair target region
      lappend sinks($region) [$target findITerm CLK]
      lappend all_gates $target
    }
  }
  utl::info FLW 980 "Clock tree: [llength $gates] clock gates, [expr {[llength $all_gates] - [llength $gates]}] clones."

  # Trunk: from the pin down a column of hubs, and from each hub a branch to the root of
  # each of its regions, at the centre of the region's sinks
  set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
  set x_trunk [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set net $port_net
  set y_last [$pin_box yMin]
  set index 0
  set clk_nets {}
  set placed {}
  foreach hub $hubs {
    lassign $hub y_um hub_regions
    set y [expr {int($y_um * $dbu)}]
    set net [branch ctree_trunk$index $net $x_trunk $y_last $x_trunk $y]
    set hub_net [make_buffer ctree_hub$index $x_trunk $y $net]
    set net $hub_net
    set y_last $y
    foreach region $hub_regions {
      if {![info exists sinks($region)]} {
        utl::warn FLW 981 "Clock tree: region $region has no sinks."
        continue
      }
      lassign [central_location [lmap iterm $sinks($region) {$iterm getInst}]] rx ry
      set branch_net [branch ctree_$region $hub_net $x_trunk $y $rx $ry]
      set root_net [make_buffer ctree_${region}_root $rx $ry $branch_net]
      foreach iterm $sinks($region) {
        $iterm disconnect
        $iterm connect $root_net
      }
      lappend clk_nets [$root_net getName]
      lappend placed $region
      utl::info FLW 982 [format "Clock tree: region %s, %d sinks, root at (%.1f, %.1f) um." \
        $region [llength $sinks($region)] [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}]]
    }
    incr index
  }
  foreach region [array names sinks] {
    if {$region ni $placed} {
      utl::error FLW 983 "Clock tree: region $region has no hub."
    }
  }

  # The tree builder builds the region nets, the gated nets and apb_clk
  foreach gate $all_gates {
    lappend clk_nets [[[$gate findITerm GCLK] getNet] getName]
  }
  set apb_net [[$block findBTerm apb_clk] getNet]
  lappend clk_nets [$apb_net getName]

  # Add the outputs of the apb_clk gates, or their registers get no tree and the
  # builder balances the rest of apb_clk to that one long net
  foreach iterm [$apb_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend clk_nets [[[$inst findITerm GCLK] getNet] getName]
      utl::info FLW 975 "Clock tree: apb_clk gate [$inst getName]."
    }
  }
  return $clk_nets
}

# Return what a clock net reaches: a list of groups, "free" for registers and the clock
# gate's name for each gate. Buffers are passed through.
proc ctree::reaches {net} {
  variable reach
  set name [$net getName]
  if {[info exists reach($name)]} {
    return $reach($name)
  }
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend groups [$inst getName]
    } elseif {[string match BUF* $master]} {
      # The tree builder's dummy loads drive nothing
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend groups {*}[reaches [[$inst findITerm Y] getNet]]
      }
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      lappend groups free
    }
  }
  set reach($name) [lsort -unique $groups]
  return $reach($name)
}

# Return the highest buffer inputs below a net whose trees reach only one group
proc ctree::pad_pins {net group} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[$inst getName] eq $group} {
        lappend pins $iterm
      }
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set below [reaches [[$inst findITerm Y] getNet]]
      if {$below eq [list $group]} {
        lappend pins $iterm
      } elseif {[lsearch -exact $below $group] >= 0} {
        lappend pins {*}[pad_pins [[$inst findITerm Y] getNet] $group]
      }
    }
  }
  return $pins
}

# Mean rising clock latency at SS of the registers below a net, by group, in ps
proc ctree::group_latency {net} {
  set sums {}
  set pending [list [list $net free]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net group
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[string match BUF* $master]} {
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend pending [list [[$inst findITerm Y] getNet] $group]
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        set arrival [clock_rise_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$arrival eq ""} {
          utl::error FLW 989 "Clock balance: no clock arrival at [$inst getName]."
        }
        dict lappend sums $group $arrival
      }
    }
  }
  return [dict map {group values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Estimate the placement parasitics and time the design
proc ctree::update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Delay each pin by a chain of pad buffers
proc ctree::pad {pins count tag} {
  variable pad_buffer
  variable pad_index
  if {![info exists pad_index]} {
    set pad_index 0
  }
  set dbu [dbu]
  foreach iterm $pins {
    for {set i 0} {$i < $count} {incr i} {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set name ctree_pad_${tag}_$pad_index
      insert_buffer -buffer_cell $pad_buffer -net [get_nets [[$iterm getNet] getName]] \
        -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      incr pad_index
    }
  }
}

# Bring each group up to the latest mean: first the groups within each region, then the
# regions. The targets are the latest means before any pad. Each round pads each early
# branch by the pads that its lag needs, at the delay that one pad gave that branch in the
# round before (one pad in the first round), rounded down, so that no branch overshoots.
proc ctree::clock_tree_balance {} {
  variable regions
  variable tolerance
  variable reach
  set block [ord::get_db_block]
  foreach level {group region} {
    set targets {}
    set history {}
    for {set round 1} {$round <= 8} {incr round} {
      array unset reach
      update_timing
      set means {}
      foreach {region x0 y0 x1 y1} $regions {
        set root [$block findNet ctree_${region}_root_net]
        if {$root ne "NULL"} {
          dict set means $region [group_latency $root]
        }
      }
      if {$level eq "region"} {
        set means [dict create all [dict map {region groups} $means {
          tcl::mathfunc::max {*}[dict values $groups]
        }]]
      }
      set work {}
      dict for {scope groups} $means {
        if {![dict exists $targets $scope]} {
          dict set targets $scope [tcl::mathfunc::max {*}[dict values $groups]]
        }
        set target [dict get $targets $scope]
        dict for {group mean} $groups {
          set lag [expr {$target - $mean}]
          if {$lag <= $tolerance} {
            continue
          }
          set key [list $scope $group]
          if {[dict exists $history $key]} {
            lassign [dict get $history $key] last_lag last_count
            set gain [expr {($last_lag - $lag) / $last_count}]
            if {$gain < 1.0} {
              utl::warn FLW 985 "Clock balance: pads on $group of $scope gain [format %.1f $gain] ps; left $lag ps early."
              continue
            }
            set count [expr {min(30, max(1, int(floor($lag / $gain))))}]
          } else {
            set count 1
          }
          dict set history $key [list $lag $count]
          lappend work [list $scope $group $lag $count]
        }
      }
      utl::info FLW 984 "Clock balance, $level round $round: [llength $work] early branches."
      if {![llength $work]} {
        break
      }
      foreach item $work {
        lassign $item scope group lag count
        if {$level eq "region"} {
          set pins [list [[$block findInst ctree_${group}_root] findITerm A]]
          set tag $group
        } else {
          set pins [pad_pins [$block findNet ctree_${scope}_root_net] $group]
          set tag $scope
        }
        if {![llength $pins]} {
          utl::error FLW 991 "Clock balance: no pin delays $group of $scope alone."
        }
        utl::info FLW 986 [format "Clock balance: %s %s %.1f ps early, %d pads on %d pins." \
          $scope $group $lag $count [llength $pins]]
        pad $pins $count $tag
      }
    }
  }

  # Report the group means
  array unset reach
  update_timing
  foreach {region x0 y0 x1 y1} $regions {
    set root [$block findNet ctree_${region}_root_net]
    if {$root eq "NULL"} {
      continue
    }
    dict for {group mean} [group_latency $root] {
      utl::info FLW 987 [format "Clock balance: %s %s mean %.1f ps at SS." $region $group $mean]
    }
  }
}
