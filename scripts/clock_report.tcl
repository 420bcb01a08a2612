# Clock latency report of a routed database

set corner $::env(CLOCK_CORNER)
set results $::env(CLOCK_RESULTS)

# Read one corner's Liberty only, as sign-off does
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

# Load the database with its extracted parasitics in the functional mode
read_db $results/6_final.odb
set ::clock_tree_built 1
source flow/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

source flow/scripts/clock_latency.tcl
write_clock_latency $::env(CLOCK_OUT) $corner
