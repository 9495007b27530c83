set_thread_count $::env(THREADS)

# Scan twin of each plain flip-flop that synthesis may use
array set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc stage_file {name suffix} {
  return [file join $::env(RESULTS_DIR) $name.$suffix]
}

proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# A constraint that names nothing is an error, not a warning
proc read_constraints {} {
  tee -variable log [list read_sdc $::env(SDC_FILE)]
  set unmatched [regexp -all -inline -line {^.*WARNING STA-.*(?:not found|nothing|empty).*$} $log]
  if {[llength $unmatched]} {
    error "Constraints that match nothing:\n[join $unmatched \n]"
  }
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {name} {
  read_libraries
  read_db [stage_file $name odb]
  read_constraints
}

proc save_stage {name} {
  write_db [stage_file $name odb]
  write_def [stage_file $name def]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard-cell area with every flop counted as its scan twin, and macro
# area, in square microns.  Physical-only cells (fill, taps) are left out.
proc plan_areas {} {
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
      continue
    }
    if {[$inst isPhysicalOnly] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set name [$master getName]
    if {[info exists ::scan_twin($name)]} {
      set master [$db findMaster $::scan_twin($name)]
    }
    set cells [expr {$cells + [master_area $master]}]
  }
  return [list $cells $macros]
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

proc find_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(MACRO_MASTER) [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# READ DATA NETS
# The SRAM's Liberty limits its data outputs to 64 fF (max_capacitance
# 0.064 in pF units), and the router reads that limit as zero, so its
# repairs would put a buffer into every read path: a path that arrives 6.4
# to 6.8 ns after the macro's clock at the slow corner with no slack for a
# buffer.  Each stage that repairs first holds the read data nets within the
# true limit, which need no repair, and frees any net over it for repair.
# Before the clock tree, a net over the limit stays held while one of its
# registers lies farther than PIN_EDGE_REACH from the pin, since the
# clock-tree stage moves those registers back to the pin edge.  Sign-off's
# electrical check judges the true limit.
proc far_register {iterm} {
  set reach [expr {$::env(PIN_EDGE_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set pin_box [$iterm getBBox]
  foreach load [[$iterm getNet] getITerms] {
    set flop [$load getInst]
    if {$flop eq [$iterm getInst] || [$flop findITerm SCD] eq "NULL"} {
      continue
    }
    set box [$flop getBBox]
    if {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter]) > $reach} {
      return 1
    }
  }
  return 0
}

proc hold_read_data_nets {label {before_move 0}} {
  set limit 0.064
  set file [file join $::env(RESULTS_DIR) reports read_data_caps_$label.rpt]
  file mkdir [file dirname $file]
  report_check_types -max_capacitance -violators -digits 5 > $file
  set caps [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+/A_DOUT\[\d+\])\s+(\S+)\s+(\S+)\s+(\S+)} $line -> pin lib cap slack]} {
      dict set caps $pin $cap
    }
  }
  close $in
  set held 0
  set moving 0
  set freed 0
  foreach macro [find_macros] {
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set pin [$macro getName]/[[$iterm getMTerm] getName]
      # A pin that drives nothing has no capacitance to report
      if {![dict exists $caps $pin]} {
        if {[llength [$net getITerms]] > 1} {
          error "No capacitance reported for the read data pin $pin"
        }
        dict set caps $pin 0.0
      }
      if {[dict get $caps $pin] <= $limit} {
        $net setDoNotTouch 1
        incr held
      } elseif {$before_move && [far_register $iterm]} {
        $net setDoNotTouch 1
        incr moving
      } else {
        $net setDoNotTouch 0
        incr freed
      }
    }
  }
  puts "Read data nets ($label): $held held within $limit pF, $moving over it held for the pin-edge move, $freed over it freed for repair"
}

# Lower and upper edge of the logic band between the SRAM strips, in
# database units
proc logic_band {} {
  set core [[ord::get_db_block] getCoreArea]
  set y0 [$core yMin]
  set y1 [$core yMax]
  foreach inst [find_macros] {
    set box [$inst getBBox]
    if {[$box yCenter] < [$core yCenter]} {
      set y0 [expr {max($y0, [$box yMax])}]
    } else {
      set y1 [expr {min($y1, [$box yMin])}]
    }
  }
  return [list $y0 $y1]
}

# Buffers from placement and repair join no region, and the legalizer would
# push those inside the loop cluster's fence out of it.  They join the
# region where they stand.
proc join_regions {} {
  set block [ord::get_db_block]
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
}

# MODES
# Functional and shift constraints, as pairs of mode and SDC file
proc flow_modes {} {
  return [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
}

# Both modes at both corners.  Scenes come before the constraints, because
# the port budgets ask them for the mean clock arrival.  SPEF names, where
# given, are those that read_spef -name gave the slow and fast parasitics.
proc define_mode_scenes {modes {slow_spef ""} {fast_spef ""}} {
  foreach {mode sdc} $modes {
    set_mode $mode
  }
  foreach {mode sdc} $modes {
    if {$slow_spef eq ""} {
      define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
      define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    } else {
      define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef $slow_spef
      define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef $fast_spef
    }
  }
  set ::clock_tree_built 1
}

# Each mode's constraints; one that names nothing is an error
proc read_modes {modes} {
  foreach {mode sdc} $modes {
    tee -variable log [list read_sdc -mode $mode $sdc]
    if {[regexp -line {^.*WARNING STA-.*(?:not found|nothing|empty).*$} $log unmatched]} {
      error "Constraints that match nothing in $sdc:\n$unmatched"
    }
  }
}

# Worst and total slack of each scene, and its worst paths into reports
proc report_scenes {modes prefix count} {
  set reports [file join $::env(RESULTS_DIR) reports]
  foreach {mode sdc} $modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts [format "%-10s setup WNS %7.3f ns  TNS %8.3f ns  hold WNS %7.3f ns  TNS %8.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
      report_checks -path_delay max -scenes $scene -group_path_count $count -fields {slew cap fanout} \
        > $reports/${prefix}_setup_$scene.rpt
      report_checks -path_delay min -scenes $scene -group_path_count $count -fields {slew cap fanout} \
        > $reports/${prefix}_hold_$scene.rpt
    }
  }
}

# TEST PORT NETS
# Buffers and inverters on the nets below a driver, with the loads that
# they reach, each load with the polarity that it sees
proc buffer_tree {net {inverted 0}} {
  set cells {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *_buf_* $master]} {
      lassign [buffer_tree [[$inst findITerm X] getNet] $inverted] below_cells below_loads
      lappend cells $inst {*}$below_cells
      lappend loads {*}$below_loads
    } elseif {[string match *_inv_* $master]} {
      lassign [buffer_tree [[$inst findITerm Y] getNet] [expr {!$inverted}]] below_cells below_loads
      lappend cells $inst {*}$below_cells
      lappend loads {*}$below_loads
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return [list $cells $loads]
}

# Designed trees on the test ports (TEST_PORT_TREE), which A's settings
# leave unset
proc test_port_tree {} {
  return [expr {[info exists ::env(TEST_PORT_TREE)] && $::env(TEST_PORT_TREE) ne ""}]
}

# Buffers and inverters of the test port nets are kept, or timing repairs,
# which see no edges there, would take them out as useless
proc keep_test_port_buffers {} {
  set kept 0
  foreach port $::env(TEST_PORTS) {
    lassign [buffer_tree [[[ord::get_db_block] findBTerm $port] getNet]] cells loads
    foreach cell $cells {
      set_dont_touch [get_cells [$cell getName]]
      incr kept
    }
  }
  puts "Buffers kept on the test port nets: $kept"
}

# Worst edge at the inputs of each test port's tree at the slow corner.
# Both modes hold the ports constant, so the case analysis must be lifted
# first.
proc report_test_port_slews {label} {
  set block [ord::get_db_block]
  foreach port $::env(TEST_PORTS) {
    lassign [buffer_tree [[$block findBTerm $port] getNet]] cells loads
    set pins [lmap load $loads {lindex $load 0}]
    foreach cell $cells {
      lappend pins [$cell findITerm A]
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm $pins {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    puts [format "Test port %s, %s: worst edge %.3f ns at %s, %d buffers, %d loads" \
      $port $label $worst $worst_pin [llength $cells] [llength $loads]]
  }
}
