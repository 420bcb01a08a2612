# Layout picture for the README

# Usage: openroad -no_init -exit scripts/layout_picture.tcl with LAYOUT_ODB and LAYOUT_PNG set
read_db $::env(LAYOUT_ODB)

# Show cells and macros without nets, so the floorplan reads at a small size
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.75 $::env(LAYOUT_PNG)
  exit
} false
