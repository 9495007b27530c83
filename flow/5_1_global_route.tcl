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
repair_design -slew_margin $::env(SLEW_MARGIN)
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
