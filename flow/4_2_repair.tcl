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
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN)

# SETUP AND HOLD
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Buffers and inverters on the nets below a driver, with the loads that
# they reach, each load with the polarity that it sees
proc buffer_tree {net {inverted 0}} {
  set cells {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *_buf_* $master]} {
      lassign [buffer_tree [[$inst findITerm X] getNet] $inverted] below_cells below_loads
      lappend cells $inst {*}$below_cells
      lappend loads {*}$below_loads
    } elseif {[string match *_inv_* $master]} {
      lassign [buffer_tree [[$inst findITerm Y] getNet] [expr {!$inverted}]] below_cells below_loads
      lappend cells $inst {*}$below_cells
      lappend loads {*}$below_loads
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return [list $cells $loads]
}

# TIE NETS
# Timing repair strings buffers and inverters behind some tie cells, and
# the constant nets then reach far with weak edges, which no timed repair
# sees.  Each load of such a tree gets a tie cell of its own beside it.
set db [ord::get_db]
set tie_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(TIE_CELLS)} {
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

# TEST PORT NETS
# Both modes hold the test ports constant, which leaves their nets without
# wire estimates or edges, so the case analysis is lifted for this repair
# and the constraints are read again after it.  The buffers of these nets
# are then kept, or later timing repairs would take them out as useless.
# No later stage sees their edges, so they keep a slew margin of their own
# (TEST_PORT_SLEW_MARGIN).
foreach {mode sdc} $modes {
  set_mode $mode
  unset_case_analysis [get_ports $::env(TEST_PORTS)]
}
estimate_parasitics -placement
repair_design -slew_margin $::env(TEST_PORT_SLEW_MARGIN)
read_modes $modes
set kept 0
foreach port $::env(TEST_PORTS) {
  lassign [buffer_tree [[$block findBTerm $port] getNet]] cells loads
  foreach cell $cells {
    set_dont_touch [get_cells [$cell getName]]
    incr kept
  }
}
puts "Buffers kept on the test port nets: $kept"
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
