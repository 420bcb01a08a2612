# Scan ties and macro clock pins before the clock tree

# Remove the temporary SI ties of the scan swap and the RTL's scan_out ties. The chains
# are stitched after the tree, where removing cells stops the resizer (ORD-2018).
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[string match scan_tie_net_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        utl::error FLW 968 "[$bterm getName] is driven by [[$iterm getInst] getName], not by a tie cell."
      }
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 969 "Removed $removed scan tie cells."

# Estimate clock wires on M5, where the tree is routed. The platform's clock wire
# estimate is 51 ohm/um, well above M5's 19, and overstates the insertion delay.
set_wire_rc -clock -layer M5

# Take the macro clock pins off the net, so that the tree builder sees only registers and
# clock gates. flow/scripts/macro_clock.tcl hangs them on the register tree afterwards.
set taken 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set lib_pin [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      $iterm disconnect
      incr taken
    }
  }
}
utl::info FLW 970 "Took $taken macro clock pins off the clock net."

# Build the core_clk tree by placement region (flow/scripts/clock_tree.tcl): clock gates
# with their registers, a trunk from the pin to a root in each region, and the nets that
# the tree builder then builds below each root, each gate and apb_clk. CTS_ARGS replaces
# the stock arguments, so the buffer list is given here again.
source [file join [file dirname [info script]] clock_tree.tcl]
set ctree_nets [ctree::clock_tree_prepare]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $ctree_nets " "]]
utl::info FLW 977 "Clock tree: the tree builder builds [llength $ctree_nets] nets."
