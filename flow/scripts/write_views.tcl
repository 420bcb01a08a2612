# Hand-off views of the routed block

set kind $::env(VIEW_KIND)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set results $::env(VIEW_RESULTS)
set out $::env(VIEW_OUT)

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

# Write the timing model and abstract, or the constraints as read
if {$kind eq "model"} {
  write_timing_model -library_name falcon_rpl_$corner -cell_name falcon_rpl $out/falcon_rpl_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/falcon_rpl.lef
  }
} else {
  write_sdc -no_timestamp $out/falcon_rpl_$mode.sdc
}
puts "views: wrote the $corner $mode $kind"
