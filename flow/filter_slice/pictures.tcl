read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.odb.def

set picture_dir $::env(REPORTS_DIR)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Layers/M5" visible false
gui::set_display_controls "Layers/M6" visible false
save_image -resolution 0.08 $picture_dir/3_place.png

# scan flops and macros only, with the chains' ports
gui::set_display_controls "Layers/*" visible false
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    gui::highlight_inst [$inst getName] 0
  }
}
save_image -resolution 0.08 $picture_dir/3_place_scan.png
gui::clear_highlights -1

# estimated routing demand
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution 0.08 $picture_dir/3_place_congestion.png
