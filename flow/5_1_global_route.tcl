source flow/common.tcl

# MODES AND CORNERS
# As in the repair after the tree: both modes at both corners, scenes first.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db [stage_file 4_2_repair odb]
set modes [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
foreach {mode sdc} $modes {
  set_mode $mode
}
foreach {mode sdc} $modes {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  tee -variable log [list read_sdc -mode $mode $sdc]
  if {[regexp -line {^.*WARNING STA-.*(?:not found|nothing|empty).*$} $log unmatched]} {
    error "Constraints that match nothing in $sdc:\n$unmatched"
  }
}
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

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
      }
    }
  }
}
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
foreach {mode sdc} $modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    puts [format "%-10s setup WNS %7.3f ns  TNS %8.3f ns  hold WNS %7.3f ns  TNS %8.3f ns" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
      > $reports/5_1_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
      > $reports/5_1_hold_$scene.rpt
  }
}
report_wire_length -summary -global_route

lassign [plan_areas] cell_area macro_area
puts [format "Standard-cell area after global routing: %.0f um2" $cell_area]

save_stage 5_1_global_route
