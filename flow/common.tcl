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
