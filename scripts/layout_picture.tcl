# Placement picture for the README

# Usage: openroad -no_init scripts/layout_picture.tcl with LAYOUT_ODB, LAYOUT_PNG, LAYOUT_WORK and
# LAYOUT_NOTE (the run, printed in the corner) set, and QT_QPA_PLATFORM=offscreen without a display
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(LAYOUT_WORK)
file mkdir $work

# Units in the order of the legend, with their colours
set units {
  u_ingress     "ingress writer"  "#4e79a7"
  u_cell_alloc  "cell allocator"  "#f28e2b"
  u_copy_queue  "copy queue"      "#17becf"
  u_scheduler   "scheduler"       "#e15759"
  u_cell_buffer "cell buffer"     "#59a14f"
  u_read_lanes  "read lanes"      "#c9a800"
  u_realigner   "realigner"       "#b07aa1"
  u_egress      "egress"          "#ff7fbf"
  u_regs        "APB registers"   "#9c755f"
}

# Frame the die with room for the pin labels, at 0.36 um a pixel
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set scale 0.36
set left -11.7
set bottom -7.0
set right [expr {$left + 800 * $scale}]
set top [expr {$die_y + 14.0}]
set area [list $left $bottom $right $top]
proc pixel_x {x} { return [expr {round(($x - $::left) / $::scale)}] }
proc pixel_y {y} { return [expr {round(($::top - $y) / $::scale)}] }
set width [expr {round(($right - $left) / $scale)}]
set height [expr {round(($top - $bottom) / $scale)}]

# Draw one mask of each unit's cells, with nothing else shown
puts "layout_picture: drawing the cells of [expr {[llength $units] / 3}] units from $::env(LAYOUT_ODB)"
gui::show {
  gui::set_display_controls "*" visible false
  foreach {unit label colour} $units {
    gui::clear_highlights -1
    set count [select -type Inst -name "${unit}/*" -highlight 0]
    save_image -area $area -resolution $scale $work/mask_$unit.png
    puts "layout_picture: $unit, $count instances"
  }
} false

# Colour each mask by its saturation, which leaves out the grey die outline that the GUI draws
set layers [list -size ${width}x${height} xc:white \
  -fill "#f2f2f2" -stroke "#606060" -strokewidth 1 \
  -draw "rectangle [pixel_x 0] [pixel_y $die_y] [pixel_x $die_x] [pixel_y 0]"]
foreach {unit label colour} $units {
  lappend layers ( $work/mask_$unit.png -colorspace HSL -channel G -separate +channel \
    -level 0%,40% -background $colour -alpha shape ) -composite
}

# Centre a text label on a pixel, turned clockwise by the given angle
proc label {text x y angle size} {
  set offset [format %+d%+d [expr {$x - $::width / 2}] [expr {$y - $::height / 2}]]
  return [list -stroke none -fill "#202020" -font DejaVu-Sans -pointsize $size -gravity center \
    -annotate ${angle}x${angle}$offset $text -gravity NorthWest]
}

# Macros as grey blocks with their names
set labels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [pixel_x [expr {double([$box xMin]) / $dbu}]]
  set x1 [pixel_x [expr {double([$box xMax]) / $dbu}]]
  set y0 [pixel_y [expr {double([$box yMax]) / $dbu}]]
  set y1 [pixel_y [expr {double([$box yMin]) / $dbu}]]
  lappend layers -fill "#bdbdbd" -stroke "#404040" -strokewidth 1 -draw "rectangle $x0 $y0 $x1 $y1"
  set name [$inst getName]
  if {[regexp {g_bank.{1,2}(\d).{1,2}\.u_bank_(lo|hi)} $name -> bank half]} {
    set text "bank $bank $half"
  } elseif {[regexp {u_link} $name]} {
    set text "link RAM"
  } elseif {[regexp {u_queue_(lo|hi)} $name -> half]} {
    set text "queue $half"
  } else {
    set text [[$inst getMaster] getName]
  }
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  lappend labels {*}[label $text $centre_x $centre_y 270 11]
}

# Pin sides as bars along the die edge, with their port groups
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x < 1.0} {
      lappend side(west) $y
    } elseif {$x > $die_x - 1.0} {
      lappend side(east) $y
    } else {
      lappend side(north) $x
    }
  }
}
set pin_colour "#202020"
set west [lsort -real $side(west)]
set east [lsort -real $side(east)]
set north [lsort -real $side(north)]
set bar 2.2
lappend layers -stroke none -fill $pin_colour \
  -draw "rectangle [pixel_x -$bar] [pixel_y [lindex $west end]] [pixel_x 0] [pixel_y [lindex $west 0]]" \
  -draw "rectangle [pixel_x $die_x] [pixel_y [lindex $east end]] [pixel_x [expr {$die_x + $bar}]] [pixel_y [lindex $east 0]]" \
  -draw "rectangle [pixel_x [lindex $north 0]] [pixel_y [expr {$die_y + $bar}]] [pixel_x [lindex $north end]] [pixel_y $die_y]"
set west_y [pixel_y [expr {([lindex $west 0] + [lindex $west end]) / 2}]]
set east_y [pixel_y [expr {([lindex $east 0] + [lindex $east end]) / 2}]]
set north_x [pixel_x [expr {([lindex $north 0] + [lindex $north end]) / 2}]]
lappend labels {*}[label "in_*, cl_*  ([llength $west] pins)" [expr {[pixel_x -$bar] - 10}] $west_y 270 12] \
  {*}[label "out_*  ([llength $east] pins)" [expr {[pixel_x [expr {$die_x + $bar}]] + 10}] $east_y 90 12] \
  {*}[label "scan, test, clocks, resets, apb_*  ([llength $north] pins)" $north_x [expr {[pixel_y [expr {$die_y + $bar}]] - 11}] 0 12]

# Legend, scale bar and source below the die
set legend_top $height
set legend [list -background white -gravity south -splice 0x74 -gravity NorthWest]
set index 0
foreach {unit label colour} $units {
  set column [expr {$index % 5}]
  set row [expr {$index / 5}]
  set x [expr {14 + $column * 156}]
  set y [expr {$legend_top + 6 + $row * 22}]
  lappend legend -stroke "#404040" -strokewidth 1 -fill $colour -draw "rectangle $x $y [expr {$x + 14}] [expr {$y + 14}]" \
    -stroke none -fill "#202020" -font DejaVu-Sans -pointsize 12 -draw "text [expr {$x + 20}],[expr {$y - 1}] '$label'"
  incr index
}
set column [expr {$index % 5}]
set x [expr {14 + $column * 156}]
set y [expr {$legend_top + 6 + ($index / 5) * 22}]
lappend legend -stroke "#404040" -strokewidth 1 -fill "#bdbdbd" -draw "rectangle $x $y [expr {$x + 14}] [expr {$y + 14}]" \
  -stroke none -fill "#202020" -draw "text [expr {$x + 20}],[expr {$y - 1}] 'SRAM macro'"
set bar_left 14
set bar_right [expr {$bar_left + round(50.0 / $scale)}]
set bar_y [expr {$legend_top + 60}]
lappend legend -stroke "#202020" -strokewidth 2 -draw "line $bar_left $bar_y $bar_right $bar_y" \
  -stroke none -fill "#202020" -pointsize 11 -draw "text [expr {$bar_right + 6}],[expr {$bar_y - 7}] '50 um'" \
  -gravity SouthEast -draw "text 14,4 '$::env(LAYOUT_NOTE), placed cells by unit'" -gravity NorthWest

# Write the picture with a small palette
puts "layout_picture: writing $::env(LAYOUT_PNG)"
set source "Drawn by scripts/layout_picture.tcl (make picture) from $::env(LAYOUT_NOTE)"
exec convert {*}$layers {*}$labels {*}$legend +dither -colors 64 -set comment $source -define png:exclude-chunk=date,time $::env(LAYOUT_PNG)
puts "layout_picture: [file size $::env(LAYOUT_PNG)] bytes"
exit
