source flow/common.tcl

# START
# A's routed database in B's modes at both corners, timed on the parasitics
# that sign-off extracted from it.  The repairs estimate the wires of the
# nets that they change.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(ECO_START)
lassign $::env(ECO_PARASITICS) slow_spef fast_spef
read_spef -name slow $slow_spef
read_spef -name fast $fast_spef
set modes [flow_modes]
define_mode_scenes $modes slow fast
read_modes $modes
source $::env(SET_RC_TCL)
set_extraction_rules_file $::env(RCX_RULES)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports
report_scenes $modes eco_start 5

# A'S CELLS
# Kept beside the database, so that the final step counts what the ECO
# added, resized and moved against A.
set start_cells [dict create]
set listing [open [stage_file a_cells txt] w]
foreach inst [$block getInsts] {
  if {[$inst isPhysicalOnly] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
  puts $listing [list [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $listing

# FROZEN CELLS
# Flops, latches, clock gates, macros and every cell on a clock net keep
# their sizes, as do A's test-port buffers, which A's flow already holds.
# The repairs may still buffer the nets that they drive.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set frozen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$inst isPhysicalOnly]} {
    continue
  }
  if {[$master isBlock] || [$master isSequential] || [on_clock_net $inst]} {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}
puts "Cells held at their size: [llength $frozen]"

# INCREMENTAL ROUTE
# The fill comes out so that new and resized cells find room, and the
# global router follows each edit from here on.
remove_fillers
global_route -start_incremental

# TRANSITIONS
# Both modes hold the test ports constant, which hides the edges on their
# nets, so the case analysis is lifted for this repair as in A's flow.
foreach {mode sdc} $modes {
  set_mode $mode
  unset_case_analysis [get_ports $::env(TEST_PORTS)]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
read_modes $modes

# HOLD
# The repair also pads ends that meet the margin by little, most of them
# scan inputs, and not only those under it.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

foreach inst $frozen {
  $inst setDoNotTouch 0
}

# LEGALIZATION
# Only new and resized cells may move.  Every other placed cell is locked
# for the legalizer and set back to PLACED after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
    continue
  }
  if {[lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_regions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# Signal nets on a new, resized or moved cell lose their wires and are
# routed again.  All others keep A's wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "Nets to route again: [dict size $touched]"
set listing [open [stage_file 1_repair nets] w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing

# REPORTS
report_scenes $modes eco_repair 5
foreach {mode sdc} $modes {
  set_mode $mode
  unset_case_analysis [get_ports $::env(TEST_PORTS)]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes func_slow \
  > $reports/eco_repair_limits.rpt
read_modes $modes

save_stage 1_repair
