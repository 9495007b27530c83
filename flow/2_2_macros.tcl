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
set columns $::env(MACRO_COLUMNS)
array set bank {}
foreach inst [find_macros] {
  set name [$inst getName]
  if {![regexp {p([01])[^0-9a-zA-Z]*b([0-9]+)} $name -> buffer column] || $column >= $columns} {
    error "Macro $name has no buffer and bank of $columns columns in its name"
  }
  if {[info exists bank($buffer,$column)]} {
    error "Macros [$bank($buffer,$column) getName] and $name share buffer $buffer bank $column"
  }
  set bank($buffer,$column) $inst
}
if {[array size bank] != 2 * $columns} {
  error "Expected [expr {2 * $columns}] line-buffer macros, found [array size bank]"
}

set master [$bank(0,0) getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set gap $::env(MACRO_GAP)

# COLUMNS
# The western half of the columns stands flush with the west core edge and
# the eastern half with the east one, each a gap apart, and the center
# channel takes what is left.
set half [expr {$columns / 2}]
if {$columns % 2} {
  error "MACRO_COLUMNS must be even, not $columns"
}
for {set column 0} {$column < $half} {incr column} {
  set column_x($column) [expr {$core_x0 + $column * ($width + $gap)}]
  set east [expr {$columns - 1 - $column}]
  set column_x($east) [expr {$core_x1 - $width - $column * ($width + $gap)}]
}
set last_west [expr {$half - 1}]
set channel [expr {$column_x($half) - $column_x($last_west) - $width}]
puts [format "Center channel: %.2f um (x %.2f to %.2f)" $channel \
  [expr {$column_x($last_west) + $width}] $column_x($half)]
if {$channel < $::env(MIN_CHANNEL)} {
  error [format "Center channel of %.2f um is under %s um" $channel $::env(MIN_CHANNEL)]
}

# PLACEMENT
# P0 stands in R0 along the north edge and P1 in MX along the south edge, so
# that the pin edge of every macro, the bottom one in its LEF, faces the band.
for {set column 0} {$column < $columns} {incr column} {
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
set neighbors {}
for {set column 0} {$column < $columns - 1} {incr column} {
  if {$column != $last_west} {
    lappend neighbors $column [expr {$column + 1}]
  }
}
foreach buffer {0 1} {
  foreach {west east} $neighbors {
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
