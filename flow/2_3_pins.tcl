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
set channel [format "%.2f-%.2f" [expr {[microns $channel_x0] + $inset}] [expr {[microns $channel_x1] - $inset}]]
set band [format "%.2f-%.2f" [expr {[microns $band_y0] + $inset}] [expr {[microns $band_y1] - $inset}]]
puts "North and south pins in x $channel, west pins in y $band"

# SIDES
proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return $names
}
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

save_stage 2_3_pins
