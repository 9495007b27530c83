source flow/common.tcl
load_stage 3_2_scan_chains

set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports

# REPAIR AND LEGALIZATION
set block [ord::get_db_block]
estimate_parasitics -placement
buffer_ports

# Inputs under case analysis get no port buffer above, and clocks wait for
# the tree.  Every other input that does not drive a lone buffer gets one,
# here and again after repair, which can take a port buffer out on a path
# that it times as critical.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_buffers {clock_ports} {
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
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
    incr added
  }
  return $added
}

port_buffers $clock_ports

# RESET BRANCH
# Reset pins that have only half a period for recovery (RESET_BRANCH_PINS)
# leave synthesis's buffer tree of the reset ahead of repair.  A buffer
# beside the tree's root drives one buffer for each cluster of those pins,
# placed among them, and repair buffers the long nets between.  Repair
# would merge the branch back into the full-cycle tree, so its buffers are
# kept.  Tree buffers left without loads go.
proc tree_root {net} {
  while {[set driver [driver_of $net]] ne "NULL" && [string match *_buf_* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc keep_buffer {inst} {
  set_dont_touch [get_cells [get_full_name $inst]]
}

if {$::env(RESET_BRANCH_PINS) ne ""} {
  set branch_iterms {}
  foreach pin [get_pins $::env(RESET_BRANCH_PINS)] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lappend branch_iterms [$inst findITerm [get_property $pin lib_pin_name]]
  }
  set roots [lsort -unique [lmap iterm $branch_iterms {[tree_root [$iterm getNet]] getName}]]
  if {[llength $roots] != 1} {
    error "The reset branch pins hang from [llength $roots] trees: $roots"
  }
  set root [$block findNet [lindex $roots 0]]
  foreach iterm $branch_iterms {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $root
    while {$net ne $root && [llength [$net getITerms]] == 1} {
      set driver [driver_of $net]
      set above [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $above
    }
  }

  # Clusters: pins within RESET_BRANCH_REACH of each other in x
  set reach [expr {round($::env(RESET_BRANCH_REACH) * [$block getDbUnitsPerMicron])}]
  set clusters {}
  set cluster {}
  set last_x ""
  set by_x [lsort -integer -index 0 [lmap iterm $branch_iterms {list [[[$iterm getInst] getBBox] xCenter] $iterm}]]
  foreach entry $by_x {
    lassign $entry x iterm
    if {$last_x ne "" && $x - $last_x > $reach} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $iterm
    set last_x $x
  }
  lappend clusters $cluster

  set root_box [[driver_of $root] getBBox]
  set branch [insert_buffer -load_pins [lmap iterm $branch_iterms {sta_pin $iterm}] \
    -buffer_cell $::env(RESET_BRANCH_CELL) \
    -location [list [microns [$root_box xCenter]] [microns [$root_box yCenter]]] \
    -buffer_name reset_branch -net_name reset_branch_net]
  keep_buffer $branch
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach iterm $cluster {
      set box [[$iterm getInst] getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set count [llength $cluster]
    set tap [insert_buffer -load_pins [lmap iterm $cluster {sta_pin $iterm}] -buffer_cell $::env(RESET_BRANCH_CELL) \
      -location [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]] \
      -buffer_name reset_branch_tap -net_name reset_branch_tap_net]
    keep_buffer $tap
  }
  puts "Reset branch: [llength $branch_iterms] pins off [$root getName], [llength $clusters] taps"
}

# CLOCK GATES AT THEIR GROUPS
# The placer pulls a gate toward the decode that drives its enable, up to
# 400 um from the registers that it clocks.  Gates named in
# GATE_AT_CENTROID are put at the centroid of their registers, so that the
# tree below each gate starts among its sinks.
if {$::env(GATE_AT_CENTROID) ne ""} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::env(GATE_AT_CENTROID) $name] || [$inst findITerm GCLK] eq "NULL"} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        set box [[$iterm getInst] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        incr count
      }
    }
    if {$count == 0} {
      error "Clock gate $name clocks nothing"
    }
    set box [$inst getBBox]
    $inst setLocation [expr {$x / $count - [$box getDX] / 2}] [expr {$y / $count - [$box getDY] / 2}]
    incr moved
  }
  if {$moved == 0} {
    error "No clock gate matches $::env(GATE_AT_CENTROID)"
  }
  puts "Clock gates at their groups' centroids: $moved"
}

hold_read_data_nets 3_3 1
repair_design
repair_timing -setup
puts "Port buffers after repair: [port_buffers $clock_ports]"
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
