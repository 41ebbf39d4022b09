# ============================================================================
# picture.tcl : layout picture of the placed design
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Nets/Signal" visible false
save_image -width 1600 $::env(PICTURE_FILE)
