source flow/common.tcl
load_stage 2_4_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins, and the chip's TopMetal2
# straps cross them.  Rails reach TopMetal1 through stacked vias, for which
# the grid finds no room on the rails beside a Metal5 strap (PDN-0179).  Each
# Metal5 strap is therefore centered on a rail of its own net and joined to
# it along its whole length: VSS on an even rail, VDD 13 rows above, the pair
# repeating every 28 rows.  That join is cut into single vias every 4.8 um,
# because one via stack along the strap would wall off Metal2 to Metal4 for
# every vertical wire across it, and the straps stay under the 1.4 um width
# from which the rules ask two cuts a via.
set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -offset [expr {14 * $row_height}] \
  -spacing [expr {13 * $row_height - 1.2}] -pitch [expr {28 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset $::env(GRID_TOP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 4.8 Metal3 4.8 Metal4 4.8}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAM supply pins are Metal4 columns, VDD! only in the 38.8 um next to
# the pin edge and VDDARRAY! above it, so the Metal5 straps over the strips
# repeat every 24 um to cross both kinds in every column.  The offset keeps
# each strap clear of the ends of those columns, where a sliver of overlap
# gets no via.
define_pdn_grid -name sram -macro -cells [list [string map {* .*} $::env(MACRO_MASTER)]] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 24.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_5_grid
