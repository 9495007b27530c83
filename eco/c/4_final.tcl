source flow/common.tcl

# FINAL VIEWS
# As for A and B, the database and the DEF are written ahead of extraction, which
# drops the router's patches, and the netlist leaves out the fill cells.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db [stage_file 3_route odb]
write_db [stage_file 6_final odb]
write_def [stage_file 6_final def]
write_verilog -remove_cells $::env(FILL_CELLS) [stage_file 6_final v]

set block [ord::get_db_block]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports

# PARASITICS
# A's corners: the kit's nominal rules, with capacitance 12 % higher at the
# slow corner and 12 % lower at the fast one.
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
# Reported on the flow's extraction only.  5_check judges C's timing and
# transitions on sign-off's.
file delete $reports/eco_c_final_clock_skew.rpt
report_scenes $modes eco_c_final 10
foreach {mode sdc} $modes {
  foreach corner {slow fast} {
    report_clock_skew -scenes ${mode}_$corner >> $reports/eco_c_final_clock_skew.rpt
  }
}

# TRANSITIONS
# The test ports' case analysis is lifted, as in the repair, so that the
# edges on their nets count too.
foreach {mode sdc} $modes {
  set_mode $mode
  unset_case_analysis [get_ports $::env(TEST_PORTS)]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes func_slow \
  > $reports/eco_c_final_limits.rpt
tee -variable slews [list report_check_types -max_slew -violators -scenes func_slow -digits 3 -no_line_splits]
set slow_nets {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+1\.000\s+\S+\s+-\S+ \(VIOLATED\)$} $slews] {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports $pin]
  }
  dict set slow_nets [get_full_name [get_nets -of_objects $object]] 1
}
puts "Nets with edges over 1.0 ns at the slow corner: [dict size $slow_nets]"
read_modes $modes

# CELLS AGAINST B
# Fill and other physical-only cells are left out on both sides.
set start_cells [dict create]
set file [open [stage_file b_cells txt]]
while {[gets $file line] >= 0} {
  lassign $line name master x y
  dict set start_cells $name [list $master $x $y]
}
close $file

set added {}
set resized {}
set moved {}
set frozen_changed {}
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isPhysicalOnly] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[string match hold* $name] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {![dict exists $start_cells $name]} {
    lappend added "$name [$master getName]"
    continue
  }
  lassign [dict get $start_cells $name] start_master x y
  set changed 0
  if {$start_master ne [$master getName]} {
    lappend resized "$name $start_master [$master getName]"
    set changed 1
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved "$name [microns $x] [microns $y]"
    set changed 1
  }
  if {$changed && [$master isSequential]} {
    lappend frozen_changed $name
  }
}
set removed 0
dict for {name start} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

set summary [list \
  "Cells added: [llength $added]" \
  "Cells resized: [llength $resized]" \
  "Cells moved: [llength $moved]" \
  "Cells removed: $removed" \
  [format "Hold cells: %.0f um2 of %.0f um2 standard-cell area (%.2f %%)" \
    $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]]
puts [join $summary \n]
set file [open $reports/eco_c_cells.rpt w]
puts $file [join $summary \n]
puts $file "\nAdded (instance, cell):"
puts $file [join $added \n]
puts $file "\nResized (instance, B's cell, C's cell):"
puts $file [join $resized \n]
puts $file "\nMoved (instance, B's place in um):"
puts $file [join $moved \n]
close $file

# ROUTING CHECKS
drt::check_drc -output_file $reports/eco_c_final_drc.rpt
set file [open $reports/eco_c_final_drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
puts "Router rule violations: $markers"
set antennas [check_antennas -report_file $reports/eco_c_final_antennas.rpt]
puts "Antenna violations: $antennas"

# C'S LAYOUT TARGETS
# The goals of C's sign-off configuration, and B's own rules: no cell of B
# removed and no register of B changed.
set misses {}
if {[llength $added] + [llength $resized] > 200} {
  lappend misses "[expr {[llength $added] + [llength $resized]}] cells added or resized"
}
if {[llength $moved] > 50} {
  lappend misses "[llength $moved] cells moved"
}
if {$removed > 0} {
  lappend misses "$removed cells of B removed"
}
if {[llength $frozen_changed] > 0} {
  lappend misses "sequential cells changed: [lrange $frozen_changed 0 9]"
}
if {$markers > 0 || $antennas > 0} {
  lappend misses "$markers router violations and $antennas antenna violations"
}
if {[llength $misses] > 0} {
  error "C misses its targets:\n[join $misses \n]"
}
