set corner $::env(CLOCK_REPORT_CORNER)
set layout $::env(CLOCK_REPORT_DEF)
set parasitics $::env(CLOCK_REPORT_PARASITICS)
set output $::env(CLOCK_REPORT_OUTPUT)
set loop_patterns $::env(CLOCK_REPORT_LOOP)
set_thread_count $::env(CLOCK_REPORT_THREADS)

# LIBRARIES AND LAYOUT
# One corner in each session, as sign-off times them, so that no latency
# mixes two corners.
switch -- $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "corner $corner is neither slow nor fast" }
}
foreach lib $libraries {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# A load that the constraints set after the SPEF is timed wrongly until the
# SPEF is read again, so the file is read on both sides of the SDC.
set ::clock_tree_built 1
if {$parasitics eq "placement"} {
  read_sdc $::env(CLOCK_REPORT_SDC)
  source $::env(SET_RC_TCL)
  set_extraction_rules_file $::env(RCX_RULES)
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  read_sdc $::env(CLOCK_REPORT_SDC)
  read_spef $parasitics
}
puts "layout: $layout"
puts "parasitics: $parasitics"
puts "corner: $corner"

# CLOCK PATHS
# Each clock net is traced back to its port once.  A cell with one input is
# a buffer or an inverter of the tree, and one with more is a gate, whose
# clock input is followed.  The result is {cells gate port}, with the
# nearest gate above the net, or "-" where there is none.
proc trace_net {net} {
  global traced
  set name [get_full_name $net]
  if {[info exists traced($name)]} {
    return $traced($name)
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $ports] == 1 && [llength $drivers] == 0} {
    set traced($name) [list 0 - [get_full_name $ports]]
    return $traced($name)
  }
  if {[llength $drivers] != 1 || [llength $ports] != 0} {
    error "clock net $name has [llength $drivers] drivers and [llength $ports] input ports"
  }
  set cell [get_cells -of_objects $drivers]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set clock_inputs {}
  foreach pin $inputs {
    if {[sta::is_clock $pin]} {
      lappend clock_inputs $pin
    }
  }
  if {[llength $clock_inputs] != 1} {
    error "clock cell [get_full_name $cell] has [llength $clock_inputs] clock inputs"
  }
  lassign [trace_net [get_nets -of_objects [lindex $clock_inputs 0]]] cells gate port
  if {[llength $inputs] > 1 && $gate eq "-"} {
    set gate [get_full_name $cell]
  }
  set traced($name) [list [expr {$cells + 1}] $gate $port]
  return $traced($name)
}

# Active edge of a sink pin, from its clock-to-output arc
proc active_edge {pin} {
  set edge ""
  set iterator [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$iterator has_next]} {
    set arc [$iterator next]
    if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
    }
  }
  $iterator finish
  return $edge
}

# Arrival of the active edge at a sink, midway between early and late, so
# that the 5% derates on each side cancel.  Each clock edge at the source
# gives one line of the report.
proc sink_arrival {pin edge} {
  global edge_time
  with_output_to_variable report {report_arrival -digits 6 $pin}
  set found {}
  foreach line [split $report \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark rise_early rise_late \
      fall_early fall_late]} {
      continue
    }
    if {$edge eq "rise"} {
      set early $rise_early
      set late $rise_late
    } else {
      set early $fall_early
      set late $fall_late
    }
    if {$early eq "---" || $late eq "---"} {
      continue
    }
    lappend found $clock [expr {($early + $late) / 2.0 - $edge_time($clock,$mark)}]
  }
  if {[llength $found] != 2} {
    error "[get_full_name $pin]: [expr {[llength $found] / 2}] clock edges reach its $edge edge\n$report"
  }
  return $found
}

foreach clock [all_clocks] {
  set name [get_full_name $clock]
  lassign [$clock waveform] rise fall
  set edge_time($name,^) [sta::time_sta_ui $rise]
  set edge_time($name,v) [sta::time_sta_ui $fall]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SINKS
# Register clock pins, latches aside, and the SRAMs' clock pins, which the
# timer counts among the registers.  Spare flops, whose clock is tied low,
# are no sinks.
set sink_pins [all_registers -edge_triggered -clock_pins]
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]

set rows {}
foreach pin $sink_pins {
  if {[string first $spare_prefix [get_full_name $pin]] == 0} {
    continue
  }
  set edge [active_edge $pin]
  if {$edge eq ""} {
    error "[get_full_name $pin] has no clock-to-output arc"
  }
  lassign [sink_arrival $pin $edge] clock arrival
  lassign [trace_net [get_nets -of_objects $pin]] cells gate port
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  set box [$inst getBBox]
  lappend rows [format "%s\t%s\t%s\t%.4f\t%.1f\t%.1f\t%s\t%d" $clock $kind [get_full_name $pin] $arrival \
    [microns [$box xCenter]] [microns [$box yCenter]] $gate $cells]
}

# ANNOTATION
# A clock net without parasitics, as when the SPEF belongs to another
# layout, would give a wrong arrival without a word.
if {$parasitics ne "placement"} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {[llength $name] != 1 || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unannotated driver $name not found in the layout"
    }
    # An open output, such as a spare cell's, has no net
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [info exists traced([get_full_name $net])]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] clock drivers have no parasitics in $parasitics: [lrange $missing 0 4]"
  }
}

set sinks [open $output.sinks w]
puts $sinks "clock\tkind\tpin\tarrival_ns\tx_um\ty_um\tgate\tcells"
puts $sinks [join $rows \n]
close $sinks
puts "sinks: [llength $rows]"

# LOOP PATHS
# Launch and capture pin of each timed path from a loop register to the
# functional data pin of another, walked back through the arcs that the
# timer keeps enabled.  Scan paths follow the chains, not the loop, and are
# left out.
proc loop_register {name} {
  foreach pattern $::loop_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set pairs [open $output.pairs w]
puts $pairs "launch\tcapture"
set count 0
foreach pin [all_registers -data_pins] {
  set capture_cell [get_cells -of_objects $pin]
  if {[get_property $pin lib_pin_name] ne $::env(CLOCK_REPORT_LOOP_PIN)
      || ![loop_register [get_full_name $capture_cell]] || [get_property $pin slack_max] eq "INF"} {
    continue
  }
  set capture [get_pins -of_objects $capture_cell -filter "is_register_clock"]
  foreach start [get_fanin -to $pin -startpoints_only -trace_arcs enabled] {
    if {![sta::is_clock $start] || ![loop_register [get_full_name [get_cells -of_objects $start]]]} {
      continue
    }
    puts $pairs "[get_full_name $start]\t[get_full_name $capture]"
    incr count
  }
}
close $pairs
puts "loop paths: $count"
