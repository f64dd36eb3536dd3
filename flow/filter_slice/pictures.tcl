read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.odb.def

# the cells' kinds come from Liberty
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

proc draw_placement { folder } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  save_image -resolution 0.06 $folder/3_place.png

  # flops and macros only
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/StdCells/Sequential" visible true
  gui::set_display_controls "Instances/Macro" visible true
  save_image -resolution 0.06 $folder/3_place_flops.png

  # estimated routing demand from the placement
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution 0.06 $folder/3_place_rudy.png
}

gui::show "draw_placement $::env(REPORTS_DIR)" false
