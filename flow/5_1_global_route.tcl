source flow/common.tcl

# MODES AND CORNERS
# As in the repair after the tree: both modes at both corners, scenes first.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db [stage_file 4_2_repair odb]
set modes [flow_modes]
define_mode_scenes $modes
read_modes $modes
source $::env(SET_RC_TCL)
set_extraction_rules_file $::env(RCX_RULES)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set reports [file join $::env(RESULTS_DIR) reports]

# LAYERS
# The SRAM strips block Metal1 to Metal4 along most of the die, so the
# band's lower layers are kept partly free for the pins of the cells.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $share
}

# FIRST ROUTE AND REPAIR
global_route -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
hold_read_data_nets 5_1
repair_design -slew_margin $::env(SLEW_MARGIN)

# TEST PORT TREES
# Designed trees of the test ports (TEST_PORT_TREE) are checked here on the
# global routes, with their case analysis lifted.  A buffer whose net has an
# edge above the margin (TEST_PORT_SLEW_MARGIN) is sized up one step, round
# by round, until none is.  Sizing takes the place of design repair there,
# because design repair split nets of 8 loads, which the library allows,
# and shrank the trees' buffers, which took the worst edge on the global
# routes from 0.32 to 0.51 ns.
proc larger_cell {master} {
  regexp {^(.*_)([0-9]+)$} $master -> family drive
  set larger ""
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      if {[regexp "^${family}(\\d+)\$" [$cell getName] -> size] && $size > $drive &&
          [$cell getName] ni $::env(DONT_USE_CELLS) && ($larger eq "" || $size < [lindex $larger 1])} {
        set larger [list [$cell getName] $size]
      }
    }
  }
  return [lindex $larger 0]
}

if {[test_port_tree]} {
  foreach {mode sdc} $modes {
    set_mode $mode
    unset_case_analysis [get_ports $::env(TEST_PORTS)]
  }
  estimate_parasitics -global_routing
  report_test_port_slews "global routes"
  set target [expr {1.0 - $::env(TEST_PORT_SLEW_MARGIN) / 100.0}]
  set resized 0
  set changed 1
  while {$changed} {
    set changed 0
    set largest {}
    foreach port $::env(TEST_PORTS) {
      lassign [buffer_tree [[$block findBTerm $port] getNet]] cells loads
      foreach cell $cells {
        set output [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        tee -quiet -variable check [list report_check_types -max_slew -net [get_nets [$output getName]] \
          -scenes func_slow -digits 4]
        if {![regexp -line {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)$} $check -> limit slew]} {
          error "No edge on [$output getName]"
        }
        if {$slew <= $target * $limit} {
          continue
        }
        set larger [larger_cell [[$cell getMaster] getName]]
        if {$larger eq ""} {
          lappend largest [format "%s at %.3f ns" [$output getName] $slew]
          continue
        }
        unset_dont_touch [get_cells [$cell getName]]
        replace_cell [get_cells [$cell getName]] $larger
        incr resized
        set changed 1
      }
    }
  }
  puts "Test port buffers sized up on global routes: $resized"
  foreach net $largest {
    puts "Over the margin with its driver at the largest size: $net"
  }
  report_test_port_slews "global routes, sized"
  read_modes $modes
  keep_test_port_buffers
  estimate_parasitics -global_routing
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect

join_regions
detailed_placement
check_placement -verbose

# FINAL ROUTE
# A route that ends with overflow stops the stage.
global_route -congestion_report_file $reports/5_1_congestion.rpt

# ANTENNAS
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
set antennas [check_antennas -report_file $reports/5_1_antennas.rpt]
puts "Antenna violations after repair: $antennas"

# REPORTS
estimate_parasitics -global_routing
report_scenes $modes 5_1 5
report_wire_length -summary -global_route

lassign [plan_areas] cell_area macro_area
puts [format "Standard-cell area after global routing: %.0f um2" $cell_area]

save_stage 5_1_global_route
