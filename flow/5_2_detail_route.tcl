source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route

set block [ord::get_db_block]
set reports [file join $::env(RESULTS_DIR) reports]

# FILL
# Plain fill cells only, placed before the route so that it sees them.  The
# decap cells of the library break the Metal1 spacing rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1

# CHECKS
set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]
puts "Antenna violations after the route: $antennas"
set faults [check_wiring]
puts "Wiring faults: $faults"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_wire_length -summary -detailed_route

save_stage 5_2_detail_route
