# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 32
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

# Share the chains between the domains, each chain within the length limit
set total 0
foreach domain $domains {
  set share($domain) [expr {([llength $domain_flops($domain)] + $chain_limit - 1) / $chain_limit}]
  incr total $share($domain)
}
if {$total > $chain_count} {
  utl::error FLW 961 "The scan flops need $total chains of at most $chain_limit, more than $chain_count."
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

# Cut each domain into strips of equal count from west to east. Each strip runs south
# along its west half and back north along its east half, so both ends face the north pins.
# The flops of one clock tree leaf stay together, placed on the path at their centroid,
# because a shift path between two leaves needs hold buffers for their skew.
set chains {}
foreach domain $domains {
  set sorted [lsort -integer -index 1 $domain_flops($domain)]
  set count [llength $sorted]
  for {set strip 0} {$strip < $share($domain)} {incr strip} {
    set members [lrange $sorted [expr {$strip * $count / $share($domain)}] [expr {($strip + 1) * $count / $share($domain) - 1}]]
    set middle [lindex $members [expr {[llength $members] / 2}] 1]
    set top [tcl::mathfunc::max {*}[lmap flop $members {lindex $flop 2}]]
    set bottom [tcl::mathfunc::min {*}[lmap flop $members {lindex $flop 2}]]

    # Give each flop and each leaf a place along the path
    array unset leaf_members
    array unset leaf_place
    set placed {}
    foreach flop $members {
      lassign $flop inst x y leaf
      set along [expr {$x < $middle ? $top - $y : ($top - $bottom) + ($y - $bottom)}]
      lappend placed [list $inst $along $leaf]
      lappend leaf_members($leaf) [list $x $y]
    }
    foreach leaf [array names leaf_members] {
      set xs [lmap point $leaf_members($leaf) {lindex $point 0}]
      set ys [lmap point $leaf_members($leaf) {lindex $point 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      set leaf_place($leaf) [expr {$x < $middle ? $top - $y : ($top - $bottom) + ($y - $bottom)}]
    }
    set keyed [lmap flop $placed {list [lindex $flop 0] $leaf_place([lindex $flop 2]) [lindex $flop 2] [lindex $flop 1]}]
    set keyed [lsort -real -index 3 $keyed]
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -real -index 1 $keyed]
    set order [lmap flop $keyed {lindex $flop 0}]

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
