# Outline from the synthesized area

# Read the outline that flow/floorplan.py derived from the synthesis report
if {![file exists $::env(FLOORPLAN_FILE)]} {
  utl::error FLW 901 "Floorplan file $::env(FLOORPLAN_FILE) is missing; run flow/floorplan.py first."
}
source $::env(FLOORPLAN_FILE)
utl::info FLW 902 "Core area $::env(CORE_AREA), die area $::env(DIE_AREA)."
