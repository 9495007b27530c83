set layout $::env(READINESS_DEF)
set parasitics $::env(READINESS_PARASITICS)
set hold_margin $::env(READINESS_HOLD_MARGIN)
set transition_low $::env(READINESS_TRANSITION_LOW)
set output $::env(READINESS_OUTPUT)
set_thread_count $::env(READINESS_THREADS)

# LIBRARIES AND LAYOUT
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $layout

# PARASITICS AND CONSTRAINTS
# A load that the constraints set after the SPEF is timed wrongly until the
# SPEF is read again, so the files are read on both sides of the SDC.
proc read_parasitics {files} {
  foreach corner {slow fast} file $files {
    read_spef -corner $corner $file
  }
}

if {$parasitics eq "placement"} {
  set ::clock_tree_built 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set ::clock_tree_built 1
      break
    }
  }
  puts "parasitics: estimated from placement, [expr {$::clock_tree_built ? {clocks propagated} : {ideal clocks}}]"
  read_sdc $::env(READINESS_SDC)
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
} else {
  if {[llength $parasitics] != 2} {
    error "READINESS_PARASITICS names [llength $parasitics] SPEF files, not one for slow and one for fast"
  }
  puts "parasitics: [join $parasitics {, }]"
  read_parasitics $parasitics
  set ::clock_tree_built 1
  read_sdc $::env(READINESS_SDC)
  read_parasitics $parasitics
}
puts "layout: $layout"
puts "constraints: $::env(READINESS_SDC)"

# HOLD ENDPOINTS
set listing [open $output.endpoints w]
foreach corner {slow fast} {
  set ends [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
    -group_path_count 1000000 -endpoint_path_count 1]
  set names {}
  foreach end $ends {
    set name [get_full_name [$end pin]]
    if {![dict exists $names $name]} {
      dict set names $name 1
      puts $listing "$corner [sta::time_sta_ui [$end slack]] $name"
    }
  }
  puts [format "hold endpoints below %.0f ps at %s: %d" [expr {$hold_margin * 1000}] $corner [dict size $names]]
  foreach end [lrange $ends 0 4] {
    puts [format "  %8.3f ns  %s" [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
}
close $listing

# TRANSITIONS
# The limit is lowered to the B value, so that every pin above it is listed
# with its slew, and each net counts once, by its worst pin.
set_max_transition $transition_low [current_design]
with_output_to_variable report {report_check_types -max_slew -violators -scenes slow -digits 3 -no_line_splits}
set slew_of {}
set lost 0
foreach line [split $report \n] {
  if {[llength $line] < 4 || ![string is double -strict [lindex $line 2]]} {
    continue
  }
  lassign $line name limit slew
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    incr lost
    continue
  }
  set net [get_full_name $net]
  if {![dict exists $slew_of $net] || [dict get $slew_of $net] < $slew} {
    dict set slew_of $net $slew
  }
}
if {$lost} {
  error "$lost pins of the slew report were not traced to a net"
}
set listing [open $output.nets w]
dict for {net slew} $slew_of {
  puts $listing "$slew $net"
}
close $listing
puts [format "nets above %.1f ns at slow: %d" $transition_low [dict size $slew_of]]
