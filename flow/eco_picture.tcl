# ============================================================================
# eco_picture.tcl : picture of the nets that a metal ECO rerouted
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the changed nets, one highlight group each, and the box around them
set block [ord::get_db_block]
set box {}
set group 0
foreach name $::env(PICTURE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_picture: no net $name"
  }
  select -type Net -name $name -highlight [expr {$group % 8}]
  incr group
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_box [$inst getBBox]
    lappend box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
  }
}
set margin [ord::microns_to_dbu 40]
set x0 [expr {[tcl::mathfunc::min {*}[lmap b $box {lindex $b 0}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap b $box {lindex $b 1}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap b $box {lindex $b 2}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap b $box {lindex $b 3}]] + $margin}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
  [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]] -width 1600 $::env(PICTURE_FILE)

exit
