source flow/common.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# BANKS BY NAME
# Buffer P0 takes the north strip and P1 the south one, and bank b sits in
# column b.  Hierarchy separators may be '.' or '/', so only the p and b
# fields of the name are read.
array set bank {}
foreach inst [find_macros] {
  set name [$inst getName]
  if {![regexp {p([01])[^0-9a-zA-Z]*b([0-3])} $name -> buffer column]} {
    error "Macro $name has no buffer and bank in its name"
  }
  if {[info exists bank($buffer,$column)]} {
    error "Macros [$bank($buffer,$column) getName] and $name share buffer $buffer bank $column"
  }
  set bank($buffer,$column) $inst
}
if {[array size bank] != 8} {
  error "Expected 8 line-buffer macros, found [array size bank]"
}

set master [$bank(0,0) getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set gap $::env(MACRO_GAP)

# COLUMNS
# Columns 0 and 1 are flush with the west core edge, 2 and 3 with the east
# one, and the center channel takes what is left.
set column_x(0) $core_x0
set column_x(1) [expr {$core_x0 + $width + $gap}]
set column_x(2) [expr {$core_x1 - 2 * $width - $gap}]
set column_x(3) [expr {$core_x1 - $width}]
set channel [expr {$column_x(2) - $column_x(1) - $width}]
puts [format "Center channel: %.2f um (x %.2f to %.2f)" $channel \
  [expr {$column_x(1) + $width}] $column_x(2)]
if {$channel < $::env(MIN_CHANNEL)} {
  error [format "Center channel of %.2f um is under %s um" $channel $::env(MIN_CHANNEL)]
}

# PLACEMENT
# P0 stands in R0 along the north edge and P1 in MX along the south edge, so
# that the pin edge of every macro, the bottom one in its LEF, faces the band.
for {set column 0} {$column < 4} {incr column} {
  set x [format %.3f $column_x($column)]
  place_macro -macro_name [$bank(0,$column) getName] -exact -orientation R0 \
    -location [list $x [format %.3f [expr {$core_y1 - $height}]]]
  place_macro -macro_name [$bank(1,$column) getName] -exact -orientation MX \
    -location [list $x [format %.3f $core_y0]]
}

set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [find_macros] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "Macro [$inst getName] is off the manufacturing grid"
  }
}

# KEEP-OUTS
# Rows end a halo away from each macro, so the pin edge keeps room for the
# wires into the macro pins.  Narrow gaps between macros are closed.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [find_macros] {
  $inst setHalo $halo $halo $halo $halo
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach buffer {0 1} {
  foreach {west east} {0 1 2 3} {
    set left [[$bank($buffer,$west) getBBox] xMax]
    set right [[$bank($buffer,$east) getBBox] xMin]
    set box [$bank($buffer,$west) getBBox]
    if {$buffer == 0} {
      set bottom [expr {[$box yMin] - $halo}]
      set top [$box yMax]
    } else {
      set bottom [$box yMin]
      set top [expr {[$box yMax] + $halo}]
    }
    odb::dbBlockage_create $block $left $bottom $right $top
  }
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_stage 2_2_macros
