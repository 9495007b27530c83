read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The changed region between the bridge and the register file, with the
# patch's cells in green, the repair's cells in cyan and B's cells unmarked.
# Wires are left out, since they hide the cells at this scale.
proc draw_region {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible false
  foreach name $::env(PICTURE_REPAIR) {
    select -type Inst -name $name -highlight 2
  }
  foreach name $::env(PICTURE_PATCH) {
    select -type Inst -name $name -highlight 0
  }
  gui::clear_selections
  save_image -area $::env(PICTURE_AREA) -width 1000 [file normalize $::env(PICTURE_FILE)]
}

gui::show draw_region false
