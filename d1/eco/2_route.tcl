source flow/common.tcl
set ::clock_tree_built 1
load_stage 1_netlist
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set reports [file join $::env(RESULTS_DIR) reports]

# HELD WIRES
# Every net that the patch left alone keeps D's wires, so the router may
# neither move nor reroute it.
set file [open [stage_file 1_netlist nets]]
set touched [split [string trim [read $file]] \n]
close $file
set held 0
foreach net [$block getNets] {
  if {[$net getName] ni $touched} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "Nets held: $held, routed again: [llength $touched]"

# DETAILED ROUTE
# Antennas are cured by bridges to another layer, since no diode can be
# added to a metal-only change.
detailed_route -output_drc $reports/eco_d1_route_drc.rpt -bridge_antennas -verbose 1

set antennas [check_antennas -report_file $reports/eco_d1_antennas.rpt]
puts "Antenna violations after the route: $antennas"
if {$antennas > 0} {
  error "$antennas antenna violations are left, and a metal-only change has no diode to add"
}

foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_wire_length -summary -detailed_route

save_stage 2_route
