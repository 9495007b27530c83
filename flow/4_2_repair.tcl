source flow/common.tcl

# MODES AND CORNERS
# Functional and shift constraints are timed together at both corners, so
# that hold is repaired on the scan paths as well, which the functional
# constraints hold still with scan_en at 0, and no repair breaks the other
# mode.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db [stage_file 4_1_clock_tree odb]
set modes [flow_modes]
define_mode_scenes $modes
read_modes $modes
source $::env(SET_RC_TCL)
set_extraction_rules_file $::env(RCX_RULES)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set reports [file join $::env(RESULTS_DIR) reports]
estimate_parasitics -placement

# LONG WIRES AND EDGES
# Transport nets across the band are cut into lengths, rather than left to
# one flop, and every edge is kept under 1.0 ns, so that a tighter
# transition limit later finds little to mend.
hold_read_data_nets 4_2
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN)

# SETUP AND HOLD
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# TIE NETS
# Timing repair strings buffers and inverters behind some tie cells, and
# the constant nets then reach far with weak edges, which no timed repair
# sees.  Each load of such a tree gets a tie cell of its own beside it.
# The spare groups' ties are left as they are: their inverters and buffer
# are spares with open outputs, not a tree, and a metal fix takes a spare's
# input off its group's tie.
set db [ord::get_db]
set tie_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(TIE_CELLS)
      && [string first $::env(SPARE_PREFIX) [$inst getName]] != 0} {
    lappend tie_cells $inst
  }
}
set ties 0
foreach inst $tie_cells {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  lassign [buffer_tree $output] cells loads
  if {[llength $cells] == 0} {
    continue
  }
  set high [expr {$master eq [lindex $::env(TIE_CELLS) 0]}]
  foreach load $loads {
    lassign $load iterm inverted
    set tie_master [$db findMaster [lindex $::env(TIE_CELLS) [expr {$high == $inverted}]]]
    set tie [odb::dbInst_create $block $tie_master tie_local_[incr ties]]
    set net [odb::dbNet_create $block tie_local_net_$ties]
    $iterm disconnect
    $iterm connect $net
    foreach tie_iterm [$tie getITerms] {
      if {[$tie_iterm isOutputSignal]} {
        $tie_iterm connect $net
      }
    }
    set box [$iterm getBBox]
    $tie setLocation [$box xCenter] [$box yCenter]
    $tie setPlacementStatus PLACED
  }
  set nets [list $output]
  foreach cell $cells {
    lappend nets [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
  }
  foreach cell [concat $cells [list $inst]] {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
puts "Tie cells placed beside their loads: $ties"

# TEST PORT TREES
# With TEST_PORT_TREE each test port gets a tree of its own in place of the
# buffers that synthesis and placement repair left on it.  Groups hold at
# most 8 loads or buffers within TEST_PORT_TREE_REACH in x and y, each with
# a buffer at its centroid, level by level until no two groups lie within
# reach.  A trunk along the band's center line, with a repeater every
# TEST_PORT_TREE_REACH from the port buffer, then taps the top groups.

# Groups of items {x y iterm}, split across the wider side, by count while
# more than 8 remain and at the widest gap after that
proc split_items {items reach} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count <= 8 && $width <= $reach && $height <= $reach} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  if {$count > 8} {
    set groups [expr {($count + 7) / 8}]
    set cut [expr {$count * (($groups + 1) / 2) / $groups}]
  } else {
    set cut 1
    set widest 0
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $items $i $axis] - [lindex $items $i-1 $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  }
  return [concat [split_items [lrange $items 0 $cut-1] $reach] [split_items [lrange $items $cut end] $reach]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A buffer at the location given that drives the items from a net of its
# own, with its input on the net above, returned as an item
proc tree_buffer {items above master name location} {
  set block [ord::get_db_block]
  lassign $location x y
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $above
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return [list $x $y [$inst findITerm A]]
}

proc build_test_port_tree {port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reach [expr {round($::env(TEST_PORT_TREE_REACH) * [$block getDbUnitsPerMicron])}]

  # Port buffer and the loads below it
  set port_loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $port_loads] != 1 || ![string match *_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "Test port $port drives no lone port buffer"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set top [[$port_buffer findITerm X] getNet]
  lassign [buffer_tree $top] cells loads
  set nets {}
  foreach cell $cells {
    lappend nets [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
  }
  set items {}
  foreach load $loads {
    lassign $load iterm inverted
    if {$inverted} {
      error "[[$iterm getInst] getName] sees $port inverted"
    }
    $iterm disconnect
    $iterm connect $top
    set box [[$iterm getInst] getBBox]
    lappend items [list [$box xCenter] [$box yCenter] $iterm]
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # Groups by level
  set master [$db findMaster $::env(TEST_PORT_TREE_CELL)]
  set level 0
  set counts {}
  while {[llength $items] > 1} {
    set groups [split_items $items $reach]
    if {[llength $groups] == [llength $items]} {
      break
    }
    incr level
    set index 0
    set items {}
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend items [lindex $group 0]
        continue
      }
      lappend items [tree_buffer $group $top $master ${port}_tree_${level}_[incr index] [centroid $group]]
    }
    lappend counts $index
  }

  # Trunk, built from its far end
  lassign [logic_band] band_y0 band_y1
  set trunk_y [expr {($band_y0 + $band_y1) / 2}]
  set start_x [[$port_buffer getBBox] xCenter]
  set far_x [tcl::mathfunc::max {*}[lmap item $items {lindex $item 0}]]
  set segments [expr {max(1, ($far_x - $start_x + $reach - 1) / $reach)}]
  set taps [lrepeat $segments {}]
  foreach item $items {
    set segment [expr {max(0, min($segments - 1, ([lindex $item 0] - $start_x) / $reach))}]
    lset taps $segment [concat [lindex $taps $segment] [list $item]]
  }
  set trunk_master [$db findMaster $::env(TEST_PORT_TRUNK_CELL)]
  set below {}
  for {set segment [expr {$segments - 1}]} {$segment >= 0} {incr segment -1} {
    set group [lindex $taps $segment]
    if {$below ne ""} {
      lappend group $below
    }
    if {[llength $group] > 8} {
      error "Trunk segment $segment of $port would drive [llength $group] loads"
    }
    set below [tree_buffer $group $top $trunk_master ${port}_trunk_$segment \
      [list [expr {$start_x + $segment * $reach}] $trunk_y]]
  }
  puts "Test port $port: [llength $cells] buffers removed, [llength $loads] loads,\
    tree buffers by level from the loads $counts, $segments trunk repeaters"
}

# TEST PORT NETS
# Both modes hold the test ports constant, which leaves their nets without
# wire estimates or edges, so the case analysis is lifted for this repair
# and the constraints are read again after it.  No later stage sees their
# edges, so they keep a slew margin of their own (TEST_PORT_SLEW_MARGIN).
# Designed trees are repaired on the global routes instead.
if {[test_port_tree]} {
  foreach port $::env(TEST_PORTS) {
    build_test_port_tree $port
  }

  # Design repair runs once more with the case analysis in place, because it
  # merges the tie cells above whose loads a neighbour serves (987 on the
  # grade), and buffers the trees' nets into reset muxes and SRAMs that
  # switching neighbours could flip.
  repair_design -slew_margin $::env(SLEW_MARGIN)
} else {
  foreach {mode sdc} $modes {
    set_mode $mode
    unset_case_analysis [get_ports $::env(TEST_PORTS)]
  }
  estimate_parasitics -placement
  repair_design -slew_margin $::env(TEST_PORT_SLEW_MARGIN)
  read_modes $modes
}
keep_test_port_buffers
global_connect
estimate_parasitics -placement

# LEGALIZATION
# New buffers inside the loop cluster's fence join its region, as after
# placement.
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_scenes $modes 4_2 5
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_2_limits.rpt

lassign [plan_areas] cell_area macro_area
puts [format "Standard-cell area after repair: %.0f um2" $cell_area]
puts [format "Utilization after repair: %.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / [core_area]}]]

save_stage 4_2_repair
