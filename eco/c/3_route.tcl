source flow/common.tcl
set ::clock_tree_built 1
load_stage 2_repair
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set reports [file join $::env(RESULTS_DIR) reports]

# DETAILED ROUTE
# Nets with wires keep B's, and the router wires the touched nets along
# their new guides.
detailed_route -output_drc $reports/eco_c_route_drc.rpt -verbose 1

# ANTENNAS
# Diodes are new cells, so every placed cell stays locked while they are
# legalized.
set antennas [check_antennas -report_file $reports/eco_c_antennas.rpt]
puts "Antenna violations after the route: $antennas"
if {$antennas > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_route -output_drc $reports/eco_c_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/eco_c_antennas.rpt]
  puts "Antenna violations after repair: $antennas"
  if {$antennas > 0} {
    error "$antennas antenna violations are left after repair"
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_wire_length -summary -detailed_route

save_stage 3_route
