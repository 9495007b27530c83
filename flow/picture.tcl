read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid hides the cells at this scale, so it is left out, and the cells
# are drawn as highlights: the loop cluster in green, the select in yellow.
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "*" -highlight 2
  foreach pattern $::env(LOOP_CLUSTER) {
    select -type Inst -name $pattern -highlight 0
  }
  select -type Inst -name $::env(LOOP_SEED) -highlight 1
  gui::clear_selections
  save_image -width 1000 [file normalize $::env(PICTURE_FILE)]
}

gui::show draw_placement false
