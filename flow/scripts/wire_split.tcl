# Split the long single-load signal nets whose load sees a slow edge
#
# Sourced by eco.tcl on the routed database, with its extracted parasitics read, before
# the timing repair and before any estimate is set (for the reason given at the clock
# split in eco.tcl). Sign-off limits the slew to 320 ps. After the first ECO of r13, two
# repair buffers of bank 0 (u_cell_buffer/g_bank[0].u_bank_hi/wire17854 and wire17848)
# read 422 and 374 ps at their input. Each is the only load of a net driven by a BUFx24,
# the largest buffer, from the channel between the macros of bank 1 to the one between
# those of bank 3: about 130 um, across the four macros between. repair_design leaves
# such a net alone, since it judges a net by its placement estimate, on which it passes.
# For each net whose only load is over the bound at SS and at least min_um from its driver
# (a shorter one is a weak driver's, which a buffer would hardly mend), one buffer goes on the straight
# line from the driver to the load, at the point nearest its middle that lies outside
# every macro and its halo; detailed placement then legalizes it. Each half then carries
# about half the wire, and a quarter of its RC delay.

proc wire_split_point {dx dy lx ly macros halo} {
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
    set t [expr {0.5 + 0.035 * $step}]
    set x [expr {$dx + $t * ($lx - $dx)}]
    set y [expr {$dy + $t * ($ly - $dy)}]
    set inside 0
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return [list $x $y]
    }
  }
  return {}
}

proc wire_split_slow_nets {limit_ps min_um buffer_cell halo_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {$halo_um * $dbu}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Single-load signal nets whose load is over the bound
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$driver eq "" || $load eq "" || [[$load getInst] isBlock]} {
      continue
    }
    set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      lappend slow [list $net $driver $load $pin $slew]
    }
  }
  utl::info FLW 963 "Wire split: [llength $slow] single-load nets with their load over $limit_ps ps at SS."

  set count 0
  foreach item $slow {
    lassign $item net driver load pin slew
    set dbox [[$driver getInst] getBBox]
    set lbox [[$load getInst] getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2.0}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2.0}]
    set lx [expr {([$lbox xMin] + [$lbox xMax]) / 2.0}]
    set ly [expr {([$lbox yMin] + [$lbox yMax]) / 2.0}]
    if {abs($lx - $dx) + abs($ly - $dy) < $min_um * $dbu} {
      continue
    }
    set point [wire_split_point $dx $dy $lx $ly $macros $halo]
    if {![llength $point]} {
      utl::warn FLW 964 [format "Wire split: no point outside the macros between %s and %s; left as it is." \
        [[$driver getInst] getName] [get_full_name $pin]]
      continue
    }
    lassign $point x y
    set sta_net [sta::find_net [$net getName]]
    insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins [list $pin] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name wire_split -net_name wire_split_net
    utl::info FLW 965 [format "Wire split: %s (%.1f ps at SS, %.1f um from its driver) gets a %s at (%.2f, %.2f)." \
      [get_full_name $pin] $slew [expr {(abs($lx - $dx) + abs($ly - $dy)) / $dbu}] $buffer_cell \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr count
  }
  return $count
}
