source flow/common.tcl

# ONE CORNER
# The ECO's final DEF at one corner, on the parasitics that sign-off's
# extraction gives for it.  Other corners run in sessions of their own,
# because with several corners loaded the clock latencies mix.
set corner $::env(ECO_CHECK_CORNER)
foreach lib $::env(ECO_CHECK_LIBS) {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [stage_file 6_final def]
read_spef -name $corner $::env(ECO_CHECK_SPEF)

set modes [flow_modes]
foreach {mode sdc} $modes {
  set_mode $mode
}
foreach {mode sdc} $modes {
  define_scene ${mode}_$corner -mode $mode -liberty $::env(ECO_CHECK_LIBS) -spef $corner
}
set ::clock_tree_built 1
read_modes $modes

set verdicts {}
proc judge {target met text} {
  lappend ::verdicts $met
  puts "[expr {$met ? {PASS} : {FAIL}}] $target $text"
}

# PARASITICS
# Only drivers without a load may lack parasitics: the unused SRAM outputs
# and a spare tie cell.
with_output_to_variable report {report_parasitic_annotation -name $corner -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $report \n] {
  if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    error "unparsed line in the annotation report: $line"
  }
  incr unannotated
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
if {![regexp -line {^Found \d+ unannotated drivers\.$} $report]} {
  error "no annotation report for $corner"
}
judge "parasitics $corner" [expr {[llength $loaded] == 0}] \
  [string trim "$unannotated drivers without parasitics, [llength $loaded] of them loaded [lrange $loaded 0 4]"]

# SLACK
# Worst setup and hold end of each mode, recovery and removal included
proc worst_end {scene delay} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "no constrained $delay path in $scene"
  }
  return $worst
}

foreach {mode sdc} $modes {
  foreach {delay check} {max setup min hold} {
    set end [worst_end ${mode}_$corner $delay]
    set slack [sta::time_sta_ui [$end slack]]
    judge "$check $mode $corner" [expr {$slack >= 0}] \
      [format "%+.4f ns at %s" $slack [get_full_name [$end pin]]]
  }
}

# LIMITS
# Pin, limit, value and slack of each row, worst first
proc limit_rows {check scene} {
  with_output_to_variable report {
    report_check_types -$check -scenes $scene -max_count 1000 -digits 4 -no_line_splits
  }
  set rows {}
  foreach line [split $report \n] {
    if {[string trim $line] eq "" || [regexp {^(max slew|max capacitance|max fanout|-+|\s+Required\s+Actual)$} $line]
        || [regexp {^Pin\s+(Limit|Width)\s} $line]} {
      continue
    }
    if {![regexp {^(\S+)(?: \((?:high|low)\))?\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]
        || ![string is double -strict $slack]} {
      error "unparsed line in the $check report of $scene: $line"
    }
    lappend rows [list $pin $limit $value $slack]
  }
  if {[llength $rows] == 0} {
    error "empty $check report in $scene"
  }
  return $rows
}

proc macro_pin {name} {
  return [string match $::env(MACRO_MASTER) [get_property [get_cells -of_objects [get_pins $name]] ref_name]]
}

# The test ports' case analysis is lifted, because the layout tool gives
# the nets behind a constant port no edge, while sign-off checks them.
foreach {mode sdc} $modes {
  set_mode $mode
  unset_case_analysis [get_ports $::env(TEST_PORTS)]
}

# The SRAM's Liberty gives its outputs no capacitance limit, which the
# timer reads as a limit of zero.  Those pins are counted, not judged.
foreach {mode sdc} $modes {
  foreach {check unit} {max_slew { ns} max_capacitance { pF} max_fanout {} min_pulse_width { ns}} {
    set over 0
    set unrated 0
    set worst ""
    foreach row [limit_rows $check ${mode}_$corner] {
      lassign $row pin limit value slack
      if {$check eq "max_capacitance" && $limit == 0 && [macro_pin $pin]} {
        incr unrated
        continue
      }
      if {$worst eq ""} {
        set worst $row
      }
      if {$slack < 0} {
        incr over
      }
    }
    if {$worst eq ""} {
      error "no $check figure in ${mode}_$corner"
    }
    lassign $worst pin limit value slack
    set text "$over over, worst $value$unit against $limit at $pin"
    if {$check eq "min_pulse_width"} {
      set text "$over short, worst slack $slack ns at $pin"
    }
    if {$unrated > 0} {
      append text ", $unrated SRAM pins without a limit"
    }
    judge "[regsub {^(max|min)_} $check {}] $mode $corner" [expr {$over == 0}] $text
  }
}

# VERDICT
set missed [llength [lsearch -all $verdicts 0]]
puts "Targets at $corner: [llength $verdicts], missed: $missed"
set expected [expr {1 + 6 * [dict size $modes]}]
if {[llength $verdicts] != $expected} {
  error "[llength $verdicts] targets judged at $corner, not $expected"
}
# B's rule leaves the level unset, C's names it
set level [expr {[info exists ::env(ECO_CHECK_LEVEL)] ? $::env(ECO_CHECK_LEVEL) : "B"}]
if {$missed > 0} {
  error "$level misses $missed of its targets at $corner on sign-off's extraction"
}
