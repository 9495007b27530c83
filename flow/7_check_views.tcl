set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corners $::env(VIEW_CORNERS)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc read_file {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# PORTS OF THE NETLIST
# Bits with their direction, and the declarations as written, which the
# wrapper for the timing views repeats.
set netlist [read_file [file join $handoff $design.v]]
set header [string range $netlist 0 [string first ";\n" $netlist [string first "module $design" $netlist]]]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;$} $netlist]
set ports {}
foreach line $declarations {
  regexp {^\s*(\S+)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name
  if {$msb eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
unset netlist
puts "Netlist ports: [dict size $ports] bits"

# SIDE AND LAYER OF EVERY PIN
# Pixel input on the north edge, drop output on the south edge, all other
# signals on the west edge.  The supplies are the TopMetal1 straps.
proc expected_side {name} {
  if {[string match pix_in_* $name]} {
    return north
  }
  if {[string match drop_out_* $name]} {
    return south
  }
  return west
}
array set side_layer [list north $::env(IO_PLACER_V) south $::env(IO_PLACER_V) west $::env(IO_PLACER_H)]

set lef [read_file [file join $handoff $design.lef]]
if {![regexp "MACRO $design\\s.*?SIZE (\\S+) BY (\\S+) ;" $lef -> width height]} {
  fail "no outline for $design in the LEF"
  set width 0
  set height 0
}
puts "Outline: $width x $height um"
set pins {}
set name ""
foreach line [split $lef \n] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set direction ""
    set use ""
    set layer ""
    set shapes {}
  } elseif {$name eq ""} {
    continue
  } elseif {[regexp {^  END (\S+)$} $line -> end] && $end eq $name} {
    dict set pins $name [list [string tolower $direction] $use $shapes]
    set name ""
  } else {
    regexp {DIRECTION (\S+) ;} $line -> direction
    regexp {USE (\S+) ;} $line -> use
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    }
  }
}

proc shape_side {x0 y0 x1 y1} {
  if {$x0 == 0} {
    return west
  }
  if {$x1 == $::width} {
    return east
  }
  if {$y0 == 0} {
    return south
  }
  if {$y1 == $::height} {
    return north
  }
  return inside
}

set edges {}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    fail "port $name has no pin in the LEF"
    continue
  }
  lassign [dict get $pins $name] pin_direction use shapes
  if {$pin_direction ne $direction} {
    fail "pin $name is $pin_direction in the LEF and $direction in the netlist"
  }
  if {[llength $shapes] != 1} {
    fail "pin $name has [llength $shapes] shapes"
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set side [shape_side $x0 $y0 $x1 $y1]
  set expected [expected_side $name]
  if {$side ne $expected} {
    fail "pin $name lies on the $side edge, not on the $expected edge"
  }
  if {$layer ne $side_layer($expected)} {
    fail "pin $name is on $layer, not on $side_layer($expected)"
  }
  set along [expr {$side in {north south} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
  dict lappend edges "$side $layer" $along
}
dict for {key positions} $edges {
  puts [format "Pins %-14s %3d, from %.2f to %.2f um" $key [llength $positions] \
    [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

set supplies {VDD POWER VSS GROUND}
dict for {name use} $supplies {
  if {![dict exists $pins $name]} {
    fail "supply $name has no pin in the LEF"
    continue
  }
  lassign [dict get $pins $name] direction pin_use shapes
  if {$pin_use ne $use} {
    fail "supply $name has USE $pin_use"
  }
  set centers {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne "TopMetal1"} {
      fail "supply $name has a shape on $layer"
    }
    lappend centers [expr {($x0 + $x1) / 2.0}]
    set strap_width [expr {$x1 - $x0}]
  }
  set centers [lsort -real $centers]
  puts [format "Supply %s: %d straps on TopMetal1, %.2f um wide, from x %.2f to %.2f um, pitch %.2f um" \
    $name [llength $centers] $strap_width [lindex $centers 0] [lindex $centers end] \
    [expr {([lindex $centers end] - [lindex $centers 0]) / max(1, [llength $centers] - 1)}]]
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name] && ![dict exists $supplies $name]} {
    fail "LEF pin $name is no port of the netlist"
  }
}

# TIMING VIEWS
# Each view is read as the library of its own corner.  Its cell must have
# every port bit, with the netlist's direction, and both clock pins.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [file join $handoff ${design}_$corner.lib]
}
foreach {corner libs} $::env(VIEW_LIB_LIST) {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
foreach corner $corners {
  set library ${design}_$corner
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    fail "$library has no cell $design"
    continue
  }
  set bits {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[dict exists $ports $name]} {
      dict set bits $name 1
      if {[get_property $pin direction] ne [dict get $ports $name]} {
        fail "$library: $name is [get_property $pin direction]"
      }
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $bits $name]} {
      fail "$library: port $name is missing"
    }
  }
  foreach clock {pix_clk cfg_clk} {
    set pin [get_lib_pins -quiet $library/$design/$clock]
    if {$pin eq "" || ![get_property $pin is_clock]} {
      fail "$library: $clock is not a clock pin"
    }
  }
}

# CLOCK TO OUTPUT
# The views are timed in a wrapper with propagated clocks, which keeps the
# block's own clock tree in the arcs, and the load of the port budgets.
set wrapper [file join $::env(VIEW_LOGS) ${design}_wrapper.v]
set connections {}
foreach line $declarations {
  regexp {(\S+);$} $line -> name
  lappend connections ".$name\($name\)"
}
set file [open $wrapper w]
puts $file [regsub "module $design" $header "module ${design}_wrapper"]
puts $file [join $declarations \n]
puts $file "$design u_block ([join $connections {, }]);"
puts $file endmodule
close $file
read_verilog $wrapper
link_design ${design}_wrapper
create_clock -name pix_clk -period 8.695 [get_ports pix_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_load 0.015 [all_outputs]
set outputs [get_ports -filter "direction == output"]

# Arrival of the latest and of the earliest edge at each output, from the
# launching clock edge, in ns.  Without output delays the paths are
# unconstrained, which keeps each at its own clock.
proc output_arrivals {corner} {
  set arrivals {}
  foreach port $::outputs {
    set name [get_full_name $port]
    foreach delay {max min} {
      set ends [find_timing_paths -to $port -path_delay $delay -corner $corner -unconstrained]
      foreach end $ends {
        dict set arrivals $name $delay [sta::time_sta_ui [$end data_arrival_time]]
      }
    }
  }
  return $arrivals
}

foreach corner $corners {
  set arrival($corner) [output_arrivals $corner]
  set latest [tcl::mathfunc::max {*}[lmap {name times} $arrival($corner) {dict get $times max}]]
  set earliest [tcl::mathfunc::min {*}[lmap {name times} $arrival($corner) {dict get $times min}]]
  puts [format "Clock to output at %-16s %3d outputs, earliest %.3f ns, latest %.3f ns" \
    $corner [dict size $arrival($corner)] $earliest $latest]
}
set slow [lindex $corners 0]
set fast [lindex $corners end]
foreach name [lmap port $outputs {get_full_name $port}] {
  foreach corner [list $slow $fast] {
    if {![dict exists $arrival($corner) $name max]} {
      fail "$name has no clock-to-output arc at $corner"
    }
  }
  if {[dict exists $arrival($slow) $name max] && [dict exists $arrival($fast) $name max]} {
    foreach delay {max min} {
      set slow_time [dict get $arrival($slow) $name $delay]
      set fast_time [dict get $arrival($fast) $name $delay]
      if {$fast_time >= $slow_time} {
        fail [format "%s: %s clock to output is %.3f ns at %s and %.3f ns at %s" \
          $name $delay $fast_time $fast $slow_time $slow]
      }
    }
  }
}

# AGREEMENT WITH THE BLOCK
# The block's own arcs at each corner, timed on the block with its
# constraints and the views' parasitics, against the same arcs of the
# models.  The models are timed as the integration notes tell the chip to
# time them: the constraints' drivers and loads, and 5 % derates on cell and
# net delays but not on checks.  Inputs get a delay of zero from their clock
# pin and the clocks no uncertainty, so that setup and hold are the times of
# the model's checks.
set tolerance 0.010
set block_arcs {}
foreach corner $corners {
  set log [file join $::env(VIEW_LOGS) 7_block_func_$corner.log]
  set found [regexp -all -inline -line "^Arc $corner (\\S+) (\\S+) (\\S+) (\\S+) (\\S+) (\\S+)$" [read_file $log]]
  if {[llength $found] != 14} {
    fail "$log has not one input and one output arc"
    continue
  }
  foreach {line port clock first first_time second second_time} $found {
    dict set block_arcs $corner $port [list clock $clock $first $first_time $second $second_time]
  }
}

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
foreach corner [dict keys $block_arcs] {
  dict for {port arc} [dict get $block_arcs $corner] {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock [dict get $arc clock] [get_ports $port]
    }
  }
}

# Worst constrained path end of those given, or none
proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {![$end is_unconstrained] && ($worst eq "" || [$end slack] < [$worst slack])} {
      set worst $end
    }
  }
  return $worst
}

# The model's figures of one port at one corner: setup and hold of an
# input, latest and earliest clock to output of an output, in ns.
proc model_arc {corner port} {
  set figures {}
  if {[get_property [get_ports $port] direction] eq "input"} {
    foreach {delay role} {max setup min hold} {
      set end [worst_end [find_timing_paths -from [get_ports $port] -path_delay $delay -corner $corner]]
      if {$end ne ""} {
        dict set figures $role [sta::time_sta_ui [expr {[$end target_clk_time] - [$end slack]}]]
      }
    }
  } else {
    foreach {delay edge} {max latest min earliest} {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -corner $corner -unconstrained]
      if {$ends ne ""} {
        dict set figures $edge [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      }
    }
  }
  return $figures
}

foreach corner [dict keys $block_arcs] {
  dict for {port arc} [dict get $block_arcs $corner] {
    set underated($corner,$port) [model_arc $corner $port]
  }
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach corner [dict keys $block_arcs] {
  dict for {port arc} [dict get $block_arcs $corner] {
    set model [model_arc $corner $port]
    dict for {figure block_time} [dict remove $arc clock] {
      if {![dict exists $model $figure]} {
        fail "$port has no $figure arc in the model at $corner"
        continue
      }
      set model_time [dict get $model $figure]
      set difference [expr {$model_time - $block_time}]
      puts [format "Arc %-16s %-15s %-8s block %.4f ns, model %.4f ns (%.4f ns without derates), %+.1f ps" \
        $corner $port $figure $block_time $model_time [dict get $underated($corner,$port) $figure] \
        [expr {1000.0 * $difference}]]
      if {abs($difference) > $tolerance} {
        fail [format "%s %s at %s: the model is %+.1f ps off the block" $port $figure $corner \
          [expr {1000.0 * $difference}]]
      }
    }
  }
}

if {$failures} {
  puts "Hand-off views: $failures failures"
  exit 1
}
puts "Hand-off views: all checks pass"
