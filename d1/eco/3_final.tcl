source flow/common.tcl

# FINAL VIEWS
# As for D, the database and the DEF are written ahead of extraction, and
# the netlist leaves out the fill cells.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db [stage_file 2_route odb]
write_db [stage_file 6_final odb]
write_def [stage_file 6_final def]
write_verilog -remove_cells $::env(FILL_CELLS) [stage_file 6_final v]

set block [ord::get_db_block]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports

# PARASITICS
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal [stage_file 6_final spef]
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file
foreach {rc scale} $::env(RC_CORNER_SCALES) {
  set spef [file join $::env(RESULTS_DIR) 6_final_$rc.spef]
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
  read_spef -name $rc $spef
}
unset text

# MODES AND CORNERS
set modes [flow_modes]
define_mode_scenes $modes rc_max rc_min
read_modes $modes

# TIMING
# On the flow's extraction.  The check step judges D1 on sign-off's.
file delete $reports/eco_d1_final_clock_skew.rpt
report_scenes $modes eco_d1_final 10
foreach {mode sdc} $modes {
  foreach corner {slow fast} {
    report_clock_skew -scenes ${mode}_$corner >> $reports/eco_d1_final_clock_skew.rpt
  }
}
foreach {mode sdc} $modes {
  set_mode $mode
  unset_case_analysis [get_ports $::env(TEST_PORTS)]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes func_slow \
  > $reports/eco_d1_final_limits.rpt
read_modes $modes

# CELLS AGAINST D
# Every instance, fill and taps included, keeps its master, place and
# orientation.
set start_cells [dict create]
set file [open [stage_file d_cells txt]]
while {[gets $file line] >= 0} {
  lassign $line name master x y orient
  dict set start_cells $name [list $master $x $y $orient]
}
close $file

set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  lassign [$inst getLocation] now_x now_y
  if {$master ne [[$inst getMaster] getName] || $x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
    lappend changed "$name $master [microns $x] [microns $y] $orient"
  }
}
set removed {}
dict for {name start} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set summary [list \
  "Cells added: [llength $added]" \
  "Cells removed: [llength $removed]" \
  "Cells resized, moved or turned: [llength $changed]"]
puts [join $summary \n]
set file [open $reports/eco_d1_cells.rpt w]
puts $file [join $summary \n]
foreach {title list} [list Added $added Removed $removed Changed $changed] {
  puts $file "\n$title:"
  puts $file [join $list \n]
}
close $file

# ROUTING CHECKS
drt::check_drc -output_file $reports/eco_d1_final_drc.rpt
set file [open $reports/eco_d1_final_drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
puts "Router rule violations: $markers"
set antennas [check_antennas -report_file $reports/eco_d1_final_antennas.rpt]
puts "Antenna violations: $antennas"

# A METAL-ONLY CHANGE
set misses {}
if {[llength $added] + [llength $removed] + [llength $changed] > 0} {
  lappend misses "[llength $added] cells added, [llength $removed] removed, [llength $changed] changed"
}
if {$markers > 0 || $antennas > 0} {
  lappend misses "$markers router violations and $antennas antenna violations"
}
if {[llength $misses] > 0} {
  error "D1 is not a clean metal-only change:\n[join $misses \n]"
}
