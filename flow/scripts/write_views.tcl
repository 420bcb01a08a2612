# Hand-off views of the routed block

set kind $::env(VIEW_KIND)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set results $::env(VIEW_RESULTS)
set out $::env(VIEW_OUT)

# Abstract and chain list, from the database alone
if {$kind eq "abstract"} {
  read_db $results/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Write the abstract
  set lef $out/falcon_rpl.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set stream [open $lef r]
  set text [read $stream]
  close $stream

  # Collect the M8 and M9 straps of each supply
  set straps {}
  foreach name {VDD VSS} {
    set lines {}
    foreach layer {M8 M9} {
      set count 0
      lappend lines "      LAYER $layer ;"
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
          lappend lines [format "        RECT  %g %g %g %g ;" [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
          incr count
        }
      }
      if {$count == 0} {
        error "No $layer straps on $name in $results/6_final.odb."
      }
      puts "views: $name has $count straps on $layer"
    }
    dict set straps $name [join $lines "\n"]
  }

  # The abstract gives only the M9 straps as supply pins, since the grid names M9 as its pin
  # layer, and blocks all of M8 and M9. The chip's grid joins the block on both layers, so
  # the supply pins are written again with every M8 and M9 strap, and M8 and M9 are left
  # open between the straps.
  foreach name {VDD VSS} {
    set pattern "(\n  PIN $name\n.*?\n    PORT\n).*?(\n    END\n  END $name\n)"
    if {![regsub $pattern $text "\\1[dict get $straps $name]\\2" text]} {
      error "No supply pin $name in $lef."
    }
  }
  if {![regsub {\n    LAYER M8 ;\n[^\n]*\n    LAYER M9 ;\n[^\n]*\n} $text "\n" text]} {
    error "No M8 and M9 obstructions in $lef to remove."
  }
  set stream [open $lef w]
  puts -nonewline $stream $text
  close $stream

  # Summarize the chains by their ports. Each scan_in port reaches the first flop's SI and
  # each last QN reaches its scan_out port through buffers, so the ports are traced.
  set stream [open $results/scan_chains.txt r]
  set chains {}
  set flops {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) inverted (\d)} $line -> number clock length inverted]} {
      dict set chains $number [list $clock $length $inverted]
    } elseif {![string match "#*" $line] && [string trim $line] ne ""} {
      dict lappend flops $number [string trim $line]
    }
  }
  close $stream
  if {[dict size $chains] == 0} {
    error "No chains in $results/scan_chains.txt."
  }

  proc port_through_buffers {net forward} {
    set ports {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {![string match {BUF*} [$master getName]] || [$iterm isOutputSignal] == $forward} continue
          lappend next [[[$iterm getInst] findITerm [expr {$forward ? "Y" : "A"}]] getNet]
        }
      }
      set nets $next
    }
    return $ports
  }

  set summary [open $out/falcon_rpl_chains.txt w]
  puts $summary [format "# %-5s %-13s %-14s %-6s %-9s %s" chain scan_in scan_out flops clock inverted]
  foreach number [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $number] clock length inverted
    set members [expr {[dict exists $flops $number] ? [dict get $flops $number] : {}}]
    if {[llength $members] != $length} {
      error "Chain $number lists [llength $members] flops against its length $length."
    }
    set first [$block findInst [lindex $members 0]]
    set last [$block findInst [lindex $members end]]
    if {$first eq "NULL" || $last eq "NULL"} {
      error "Chain $number starts or ends on a flop that is not in the database."
    }
    set scan_in [port_through_buffers [[$first findITerm SI] getNet] 0]
    set scan_out [port_through_buffers [[$last findITerm QN] getNet] 1]
    if {[llength $scan_in] != 1 || [llength $scan_out] != 1} {
      error "Chain $number reaches the ports {$scan_in} and {$scan_out} through buffers, not one each."
    }
    puts $summary [format "  %-5s %-13s %-14s %-6s %-9s %s" $number [lindex $scan_in 0] [lindex $scan_out 0] $length $clock $inverted]
  }
  close $summary
  puts "views: wrote the abstract and the summary of [dict size $chains] chains"
  exit
}

# Read the Liberty of one corner only. With both corners loaded, the fast model was
# written with the slow clock-to-output delays.
set stream [open build/libs/libset.mk r]
set fragment [read $stream]
close $stream
set prefix [dict get {slow WC fast BC} $corner]
if {![regexp -line "^export ${prefix}_NLDM_LIB_FILES = (.*)$" $fragment -> cell_libs]
    || ![regexp -line {^export ADDITIONAL_LIBS = (.*)$} $fragment -> macro_libs]} {
  error "No $corner Liberty files in build/libs/libset.mk."
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Leave the port drivers out of a timing model, which would count the clock port's
# driving cell into every arc
if {$kind eq "model"} {
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
source flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Read the parasitics again, since the SDC's port loads come after the first reading
read_spef $results/6_final.spef
report_checks -path_delay min_max -format end

# Write the timing model, or the constraints as read
if {$kind eq "model"} {
  set model $out/falcon_rpl_$corner.lib
  write_timing_model -library_name falcon_rpl_$corner -cell_name falcon_rpl $model

  # Remove the clock tree path groups of the clock pins. The arcs already count from the
  # clock pin, and OpenSTA takes the tree path off them once more when it reads the model,
  # which made input hold read about 450 ps better than on the netlist. The insertion delay
  # is given in the integration notes instead.
  set stream [open $model r]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set removed 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[lindex $lines $index] eq "      timing() \{"
        && [regexp {timing_type : (min|max)_clock_tree_path;} [lindex $lines [expr {$index + 2}]]]} {
      set end [lsearch -exact -start $index $lines "      \}"]
      if {$end < 0} {
        error "Unended clock tree path group in $model."
      }
      set index $end
      incr removed
      continue
    }
    lappend kept [lindex $lines $index]
  }
  if {$removed != 4} {
    error "Found $removed clock tree path groups in $model, not 4."
  }
  set text [join $kept "\n"]
  set stream [open $model w]
  puts -nonewline $stream $text
  close $stream
} else {
  write_sdc -no_timestamp $out/falcon_rpl_$mode.sdc
}
puts "views: wrote the $corner $mode $kind"
