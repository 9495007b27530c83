source flow/common.tcl
load_stage 2_2_macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [$core xCenter]

# CHANNEL AND BAND
# The channel lies between the macros west and east of the core's middle,
# the band between the south and north strips less their halos.
set channel_x0 [$core xMin]
set channel_x1 [$core xMax]
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach inst [find_macros] {
  set box [$inst getBBox]
  if {[$box xCenter] < $middle} {
    set channel_x0 [expr {max($channel_x0, [$box xMax])}]
  } else {
    set channel_x1 [expr {min($channel_x1, [$box xMin])}]
  }
  if {[$box yCenter] < [$core yCenter]} {
    set band_y0 [expr {max($band_y0, [$box yMax])}]
  } else {
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  }
}
set inset [expr {$::env(PIN_END_SPACE) + $::env(MACRO_HALO)}]

# A channel wider than PIN_SPAN takes its north and south pins over its
# middle only, where the input and output stages stand.
if {[info exists ::env(PIN_SPAN)] && $::env(PIN_SPAN) ne ""} {
  set span [expr {round($::env(PIN_SPAN) / 2.0 * [$block getDbUnitsPerMicron])}]
  set channel_x0 [expr {max($channel_x0, [$core xCenter] - $span)}]
  set channel_x1 [expr {min($channel_x1, [$core xCenter] + $span)}]
}
set channel [format "%.2f-%.2f" [expr {[microns $channel_x0] + $inset}] [expr {[microns $channel_x1] - $inset}]]
set band [format "%.2f-%.2f" [expr {[microns $band_y0] + $inset}] [expr {[microns $band_y1] - $inset}]]
puts "North and south pins in x $channel, west pins in y $band"

# PINS OF A GIVEN LAYOUT
# A grade built into A's slot takes every signal pin's layer and box from
# A's floorplan DEF (PIN_LAYOUT), since the placer's choice follows the
# netlist.
proc layout_pins {def} {
  set file [open $def]
  set text [read $file]
  close $file
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$def has no PINS section"
  }
  set pins {}
  foreach entry [split $section ";"] {
    if {![regexp {^\s*- (\S+) } $entry -> name]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N\s*$} \
        $entry -> layer x0 y0 x1 y1 x y]} {
      error "pin $name in $def is not one placed box in orientation N"
    }
    lappend pins $name $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
  return $pins
}

proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return $names
}

if {$::env(PIN_LAYOUT) ne ""} {
  set tech [ord::get_db_tech]
  set placed 0
  foreach {name layer x0 y0 x1 y1} [layout_pins $::env(PIN_LAYOUT)] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $::env(PIN_LAYOUT) is not a port of the design"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
    incr placed
  }
  if {$placed != [llength [$block getBTerms]]} {
    error "$::env(PIN_LAYOUT) places $placed pins of [llength [$block getBTerms]]"
  }
  puts "Pins placed as in $::env(PIN_LAYOUT): $placed"
} else {
  # SIDES
  set north [port_names [get_ports pix_in_*]]
  set south [port_names [get_ports drop_out_*]]
  set west {}
  foreach name [port_names [get_ports *]] {
    if {$name ni $north && $name ni $south} {
      lappend west $name
    }
  }
  set_io_pin_constraint -pin_names $north -region top:$channel
  set_io_pin_constraint -pin_names $south -region bottom:$channel
  set_io_pin_constraint -pin_names $west -region left:$band

  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
}

save_stage 2_3_pins
