source flow/common.tcl

# START
# The patched database in C's modes at both corners, timed on the parasitics
# that sign-off extracted from B.  Nets that the patch changed are estimated
# by the repairs that touch them, and 5_check judges the result on a new
# extraction.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db [stage_file 1_patch odb]
lassign $::env(C_PARASITICS) slow_spef fast_spef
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
report_scenes $modes eco_c_patch 5

# CELLS BEFORE THE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# FROZEN CELLS
# Registers, latches, macros and every cell on a clock net keep their sizes,
# as in B's repair.  The repairs may still buffer the nets that they drive.
set frozen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$inst isPhysicalOnly]} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {[$master isBlock] || [$master isSequential] || $on_clock} {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}
puts "Cells held at their size: [llength $frozen]"

global_route -start_incremental

# TRANSITIONS
# The test ports' case analysis is lifted for this repair, as in B's.
foreach {mode sdc} $modes {
  set_mode $mode
  unset_case_analysis [get_ports $::env(TEST_PORTS)]
}
repair_design -slew_margin $::env(C_SLEW_MARGIN)
read_modes $modes

# SETUP AND HOLD
# The write enable now waits for the repeat compare, which lengthens the
# register file's write paths by three gates.
repair_timing -setup
repair_timing -hold -hold_margin $::env(C_HOLD_MARGIN)

foreach inst $frozen {
  $inst setDoNotTouch 0
}

# LEGALIZATION
# Only cells that the repairs added or resized may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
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
global_route -end_incremental -congestion_report_file $reports/eco_c_repair_congestion.rpt
puts "Nets to route again after the repair: [dict size $touched]"
set listing [open [stage_file 2_repair nets] w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing

# REPORTS
report_scenes $modes eco_c_repair 5
foreach {mode sdc} $modes {
  set_mode $mode
  unset_case_analysis [get_ports $::env(TEST_PORTS)]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes func_slow \
  > $reports/eco_c_repair_limits.rpt
read_modes $modes

save_stage 2_repair
