read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# The grid hides the cells at this scale, so it is left out, and the cells
# are drawn as highlights: the loop cluster in green, the select in yellow.
# A layout whose channel is all logic is drawn without its wires and fill,
# so that its regions, groups and pins show: the bank wrappers in cyan, the
# line-buffer controller in magenta and the SRAMs in olive.  Spare cells
# (PICTURE_SPARES) are red.
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set cells_only [expr {[env_list PICTURE_WIRES] eq "0"}]
  if {$cells_only} {
    gui::set_display_controls "Shape Types/Routing/Segments" visible false
    gui::set_display_controls "Shape Types/Routing/Vias" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Regions" visible true
    foreach pattern [env_list PICTURE_BANKS] {
      select -type Inst -name $pattern -highlight 2
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        select -type Inst -name [$inst getName] -highlight 4
      }
    }
  } else {
    select -type Inst -name "*" -highlight 2
  }
  foreach pattern $::env(LOOP_CLUSTER) {
    select -type Inst -name $pattern -highlight 0
  }
  foreach pattern [env_list PICTURE_CONTROLLER] {
    select -type Inst -name $pattern -highlight 3
  }
  select -type Inst -name $::env(LOOP_SEED) -highlight 1
  foreach pattern [env_list PICTURE_SPARES] {
    select -type Inst -name $pattern -highlight 4
  }
  gui::clear_selections
  save_image -width 1000 [file normalize $::env(PICTURE_FILE)]
}

gui::show draw_placement false
