source flow/common.tcl
load_stage 3_2_scan_chains

set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports

# REPAIR AND LEGALIZATION
set block [ord::get_db_block]
estimate_parasitics -placement
buffer_ports

# Inputs under case analysis get no port buffer above, and clocks wait for
# the tree.  Every other input that does not drive a lone buffer gets one.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match *_buf_* [$master getName]]} {
    continue
  }
  puts "Port buffer on [$bterm getName]"
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -buffer_name port_buffer -net_name port_net
}

repair_design
repair_timing -setup
global_connect

join_regions

detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
# Setup is reported at the slow corner and hold into the SRAMs at both, all
# with wires estimated from the placement and ideal clocks.
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  > $reports/3_3_setup_slow.rpt
set sram_cells [get_cells -filter "ref_name =~ $::env(MACRO_MASTER)"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -to $sram_inputs -format end \
    -group_path_count 100000 -endpoint_path_count 1 > $reports/3_3_sram_hold_$corner.rpt
  puts "Hold into the SRAMs at the $corner corner, worst pin:"
  report_checks -path_delay min -corner $corner -to $sram_inputs -format end -group_path_count 1
}

# Setup never binds at the fast corner, so the worst over both is the slow one
puts [format "Setup WNS (slow): %.3f ns" [sta::worst_slack -max]]
report_tns -max -digits 3
report_worst_slack -min -digits 3
if {[sta::worst_slack -max] < $::env(SETUP_WNS_LIMIT)} {
  puts "Setup WNS misses the placement target of $::env(SETUP_WNS_LIMIT) ns"
}

# CHECKS
# Macros must stay fixed, on the manufacturing grid, inside the core and
# apart, and every cell's supply pins must be on a supply net of the grid.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [find_macros]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "Macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "Macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "Macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "Macros [$inst getName] and [$other getName] overlap"
    }
  }
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# AREA
lassign [plan_areas] cell_area macro_area
puts [format "Standard-cell area after repair: %.0f um2" $cell_area]
puts [format "Utilization after repair: %.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / [core_area]}]]

write_verilog [stage_file 3_3_place_detail v]
save_stage 3_3_place_detail
