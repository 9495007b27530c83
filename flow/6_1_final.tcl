source flow/common.tcl

# FINAL VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.  The netlist leaves out the fill cells.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db [stage_file 5_2_detail_route odb]
write_db [stage_file 6_final odb]
write_def [stage_file 6_final def]
write_verilog -remove_cells $::env(FILL_CELLS) [stage_file 6_final v]

set block [ord::get_db_block]
set reports [file join $::env(RESULTS_DIR) reports]

# PARASITICS
# The kit's rules are nominal.  The slow corner takes their capacitance
# 12 % higher and the fast one 12 % lower, the spread of the kit's other
# rule sets.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal [file join $::env(RESULTS_DIR) 6_final.spef]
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
file delete $reports/6_1_clock_skew.rpt $reports/6_1_limits.rpt
report_scenes $modes 6_1 10
foreach {mode sdc} $modes {
  foreach corner {slow fast} {
    report_clock_skew -scenes ${mode}_$corner >> $reports/6_1_clock_skew.rpt
  }
}
foreach {mode sdc} $modes {
  foreach corner {slow fast} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes ${mode}_$corner \
      >> $reports/6_1_limits.rpt
  }
}

# B STEPPING READINESS
# Hold ends within 20 ps of failing at either corner, and nets whose edges
# lie between the B limit of 1.0 ns and the A limit of 1.5 ns, are the work
# that the tighter limits of the B stepping would bring.
set near_hold {}
foreach {mode sdc} $modes {
  foreach corner {slow fast} {
    tee -variable ends [list report_checks -path_delay min -scenes ${mode}_$corner -slack_max 0.02 \
      -format end -group_path_count 100000 -endpoint_path_count 1]
    foreach {line pin} [regexp -all -inline -line {^(\S+) .*\((?:MET|VIOLATED)\)$} $ends] {
      dict set near_hold $pin 1
    }
  }
}
puts "Hold ends within 20 ps of failing, either corner or mode: [dict size $near_hold]"

# The constraints change from here on.  Both modes hold the test ports
# constant, which hides the edges on their nets from the limits above, so
# those are reported once more without it.  Then the B limit replaces the A
# limit.
set_mode func
unset_case_analysis [get_ports $::env(TEST_PORTS)]
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes func_slow \
  > $reports/6_1_limits_unheld.rpt
report_test_port_slews extracted
set_max_transition 1.0 [current_design]
tee -variable slews [list report_check_types -max_slew -violators -scenes func_slow]
set slow_nets {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+1\.00\s+\S+\s+-\S+ \(VIOLATED\)$} $slews] {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports $pin]
  }
  dict set slow_nets [get_full_name [get_nets -of_objects $object]] 1
}
puts "Nets with edges over 1.0 ns at the slow corner: [dict size $slow_nets]"

# AREAS
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isPhysicalOnly] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
lassign [plan_areas] plan_cells macro_area
puts [format "Standard-cell area: %.0f um2, hold buffers %.0f um2 (%.2f %%)" \
  $cell_area $hold_area [expr {100.0 * $hold_area / $cell_area}]]

# The spare cells are counted apart from the logic
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string first $::env(SPARE_PREFIX) [$inst getName]] == 0} {
    incr spare_cells
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  }
}
if {$spare_cells} {
  puts [format "Spare cells: %d, %.0f um2 (%.2f %% of the standard-cell area)" \
    $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}]]
}
puts [format "Utilization, cells and macros over core: %.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / [core_area]}]]

# CONSTANT NETS
# The timer gives nets below a tie cell no edge, so buffers there would go
# unchecked.  The spare groups' inverters and buffers hang from their ties
# with open outputs, and are left out.
set buffered_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(TIE_CELLS) || [string first $::env(SPARE_PREFIX) [$inst getName]] == 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[string match *_buf_* [[[$load getInst] getMaster] getName]] ||
          [string match *_inv_* [[[$load getInst] getMaster] getName]]} {
        incr buffered_ties
      }
    }
  }
}
puts "Tie cells that drive buffers or inverters: $buffered_ties"

# ROUTING CHECKS
drt::check_drc -output_file $reports/6_1_drc.rpt
set file [open $reports/6_1_drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file
puts "Router rule violations: $markers"
puts "Antenna violations: [check_antennas -report_file $reports/6_1_antennas.rpt]"
