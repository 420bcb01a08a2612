# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
# One chain for each scan_in port of the RTL
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 958 "The block has no scan_in ports."
}
set chain_limit 500

# Return the clock port behind a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Group the scan flops by clock domain, with their placed centres and clock leaves
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    utl::error FLW 960 "No clock port found behind the clock pin of [$inst getName]."
  }
  set box [$inst getBBox]
  set leaf [[[$inst findITerm CLK] getNet] getName]
  lappend domain_flops($domain) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $leaf]
}
set domains [lsort [array names domain_flops]]

# Share the chains between the domains, each chain within the length limit. When the
# flops need more chains than there are scan ports, raise the limit to the least that
# fits, so that the layout goes on; check_floorplan then fails the chain length.
set stitch_limit $chain_limit
while 1 {
  set total 0
  foreach domain $domains {
    set share($domain) [expr {([llength $domain_flops($domain)] + $stitch_limit - 1) / $stitch_limit}]
    incr total $share($domain)
  }
  if {$total <= $chain_count} {
    break
  }
  incr stitch_limit
}
if {$stitch_limit > $chain_limit} {
  utl::warn FLW 961 "The scan flops need chains of up to $stitch_limit flops on $chain_count ports, over the limit of $chain_limit."
}
while {$total < $chain_count} {
  set longest [lindex $domains 0]
  foreach domain $domains {
    if {[llength $domain_flops($domain)] * $share($longest) > [llength $domain_flops($longest)] * $share($domain)} {
      set longest $domain
    }
  }
  incr share($longest)
  incr total
}

# The clock tree above a leaf net: the nets from the clock port down to the leaf, through
# buffers, inverters and clock gates
proc clock_path {net} {
  set path [list [$net getName]]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
    set path [linsert $path 0 [$net getName]]
  }
  return $path
}

# Order the leaves of one domain by a walk of the clock tree: the leaves below one tree
# net stay together, so that a shift path from one leaf to the next starts below their
# nearest common net. The closer that net, the less of the clock path launch and capture
# do not share, and the less the derates (5% each way) and the skew take from hold. At
# each net the walk takes next the branch whose flops' centre lies nearest the centre of
# the leaf that it left, so that the shift paths stay short: ordered by clock arrival
# instead, 417 of them were longer than 20 um, against 74 for the strips, and they cost
# 450 ps of setup at SS on the global routes where a flop's QN drove one as well.
proc leaf_walk {node children_var centre_var position_var} {
  upvar 1 $children_var children $centre_var centre $position_var position
  if {![info exists children($node)]} {
    set position $centre($node)
    return [list $node]
  }
  set order {}
  set left [lsort $children($node)]
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach child $left {
      lassign $centre($child) x y
      set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set child [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order {*}[leaf_walk $child children centre position]
  }
  return $order
}

# Flops of one leaf, from the one nearest the given point, each then to the nearest left
proc leaf_path {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    set x [lindex $flop 1]
    set y [lindex $flop 2]
  }
  return $order
}

# Each domain's flops go into one sequence by the tree walk, and the sequence is cut into
# the domain's chains at equal counts. The hooks share one scope, so these arrays carry the
# stitch's prefix (the macro clock script that follows has a scalar named mean).
set chains {}
foreach domain $domains {
  array unset stitch_leaf_flops
  array unset stitch_children
  array unset stitch_centre
  array unset stitch_points
  foreach flop $domain_flops($domain) {
    lassign $flop inst x y leaf
    lappend stitch_leaf_flops($leaf) $flop
  }
  set roots {}
  foreach leaf [array names stitch_leaf_flops] {
    # The flops of a leaf are a node of their own below it, since a leaf net can also
    # drive a clock gate or buffer
    set path [clock_path [[[lindex $stitch_leaf_flops($leaf) 0 0] findITerm CLK] getNet]]
    lappend path "$leaf#flops"
    if {[lsearch -exact $roots [lindex $path 0]] < 0} {
      lappend roots [lindex $path 0]
    }
    # Each net above the leaf takes the leaf's flops into its centre
    for {set level 0} {$level < [llength $path]} {incr level} {
      set node [lindex $path $level]
      foreach flop $stitch_leaf_flops($leaf) {
        lappend stitch_points($node) [lrange $flop 1 2]
      }
      if {$level > 0} {
        set parent [lindex $path [expr {$level - 1}]]
        if {![info exists stitch_children($parent)] || [lsearch -exact $stitch_children($parent) $node] < 0} {
          lappend stitch_children($parent) $node
        }
      }
    }
  }
  foreach node [array names stitch_points] {
    set count [llength $stitch_points($node)]
    set stitch_centre($node) [list \
      [expr {[tcl::mathop::+ {*}[lmap point $stitch_points($node) {lindex $point 0}]] / double($count)}] \
      [expr {[tcl::mathop::+ {*}[lmap point $stitch_points($node) {lindex $point 1}]] / double($count)}]]
  }
  # The walk starts at the north edge, where the scan pins are
  set start [list 0 [[$block getDieArea] yMax]]
  set position $start
  set leaves {}
  foreach root [lsort $roots] {
    lappend leaves {*}[leaf_walk $root stitch_children stitch_centre position]
  }

  # One sequence, leaf by leaf, each leaf entered at the flop nearest the last one
  set sequence {}
  lassign $start x y
  set leaves [lmap node $leaves {string range $node 0 end-6}]
  foreach leaf $leaves {
    if {![info exists stitch_leaf_flops($leaf)]} {
      utl::error FLW 969 "The tree walk of $domain reached $leaf, which clocks no scan flop."
    }
    foreach flop [leaf_path $stitch_leaf_flops($leaf) $x $y] {
      lappend sequence $flop
      set x [lindex $flop 1]
      set y [lindex $flop 2]
    }
  }
  if {[llength $sequence] != [llength $domain_flops($domain)]} {
    utl::error FLW 970 "The tree walk of $domain ordered [llength $sequence] of [llength $domain_flops($domain)] flops."
  }
  utl::info FLW 971 "Stitch: $domain, [llength $leaves] leaves under [llength $roots] roots, in [set share($domain)] chains."

  set count [llength $sequence]
  for {set part 0} {$part < $share($domain)} {incr part} {
    set members [lrange $sequence [expr {$part * $count / $share($domain)}] [expr {($part + 1) * $count / $share($domain) - 1}]]
    set order [lmap flop $members {lindex $flop 0}]

    # Move the last flop that is not a synchronizer's first stage to the end of the chain
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![regexp {_sync/meta} [[lindex $order $last] getName]]} {
        break
      }
    }
    if {$last < 0} {
      utl::error FLW 962 "A $domain scan chain holds only synchronizer first stages."
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / double([llength $members])}]
    lappend chains [list $mean_x $domain $order]
  }
}

# Number the chains west to east, in the order of the scan_in pins along the north edge
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
    utl::error FLW 963 "Port scan_in\[$index\] or scan_out\[$index\] is missing."
  }
  set box [$bterm getBBox]
  lappend ports [list $index [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set ports [lsort -integer -index 1 $ports]
set chains [lsort -real -index 0 $chains]

# Give the apb_clk chain the fixed port pair of index 16, whose budget the constraints
# count from apb_clk. A port chosen by position would move with the placement.
set apb_port 16
set apb_chains [lsearch -all -inline -index 1 $chains apb_clk]
if {[llength $apb_chains] != 1} {
  utl::error FLW 959 "Found [llength $apb_chains] apb_clk scan chains, where the stitch expects one."
}
set chains [concat [lsearch -all -inline -index 1 -not $chains apb_clk] $apb_chains]
set ports [concat [lsearch -all -inline -index 0 -not $ports $apb_port] [lsearch -all -inline -index 0 $ports $apb_port]]

# Connect scan_in to the first SI and each QN to the next SI
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set listing {}
foreach chain $chains port $ports {
  lassign $chain mean_x domain order
  set index [lindex $port 0]

  # Buffer scan_in beside the first flop, so that no port meets a flop pin directly
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set location [[lindex $order 0] getLocation]
  $in_buffer setLocation [lindex $location 0] [lindex $location 1]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block scan_in_net_$index]
  [$in_buffer findITerm Y] connect $net
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 966 "SI of [$inst getName] is already connected."
    }
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_net_${index}_$position]
      $qn connect $net
    }
    incr position
  }

  # Drive scan_out from the last QN through a buffer beside the last flop
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {[llength [$out_net getITerms]]} {
    utl::error FLW 964 "scan_out\[$index\] is still driven."
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  set location [[lindex $order end] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net

  # Record the chain, which inverts once for each flop
  set inverted [expr {[llength $order] % 2}]
  lappend listing "chain $index clock $domain length [llength $order] inverted $inverted"
  foreach inst $order {
    lappend listing [$inst getName]
  }
  utl::info FLW 965 "Chain $index: $domain, [llength $order] flops, inverted $inverted."
}

global_connect

# Write the chain list
set path $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $path w]
puts $stream "# Falcon-RPL scan chains, written by flow/scripts/scan_stitch.tcl"
puts $stream "# Each flop's QN drives the next SI, so a chain inverts when its length is odd."
puts $stream [join $listing "\n"]
close $stream
utl::info FLW 967 "Stitched [llength $chains] chains, wrote $path."
