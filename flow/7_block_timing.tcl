source flow/common.tcl

# The block itself, timed at one corner in one mode with the constraints as
# they stand, the parasitics of the views and propagated clocks, as sign-off
# times it.  The port figures go into the integration notes, and the arcs
# are those that the checks compare with the timing models.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db [stage_file 6_final odb]
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_constraints

puts [format "Block %s %s setup WNS %.3f ns, hold WNS %.3f ns" $corner $mode \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Worst constrained path end of those given, or none
proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {![$end is_unconstrained] && ($worst eq "" || [$end slack] < [$worst slack])} {
      set worst $end
    }
  }
  return $worst
}

# PORTS
# Worst setup and hold slack of the paths from each input and to each
# output, over the bits of a bus.
proc port_slack {port delay} {
  if {[get_property $port direction] eq "input"} {
    set end [worst_end [find_timing_paths -from $port -path_delay $delay]]
  } else {
    set end [worst_end [find_timing_paths -to $port -path_delay $delay]]
  }
  if {$end eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$end slack]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set worst {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set bus [regsub {\[\d+\]$} $name {}]
  foreach delay {max min} {
    set slack [port_slack $port $delay]
    if {$slack eq ""} {
      continue
    }
    if {![dict exists $worst $bus $delay] || $slack < [dict get $worst $bus $delay]} {
      dict set worst $bus $delay $slack
    }
  }
}
foreach bus [lsort [dict keys $worst]] {
  set figures {}
  foreach {delay role} {max setup min hold} {
    if {[dict exists $worst $bus $delay]} {
      lappend figures $role [format %.3f [dict get $worst $bus $delay]]
    } else {
      lappend figures $role none
    }
  }
  puts "Port $corner $mode $bus $figures"
}

# ARCS
# One input arc and one output arc of the pixel clock, for comparison with
# the timing model of this corner.  The input gets a delay of zero from the
# clock pin, and the clocks no uncertainty, so that its setup and hold are
# the times of the model's checks.  An output's arrival counts from the edge
# at the clock pin.
if {$mode ne "func"} {
  exit
}
set input pix_in_valid
set output drop_out_valid
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_delay 0 -clock pix_clk [get_ports $input]
foreach {delay role} {max setup min hold} {
  set end [worst_end [find_timing_paths -from [get_ports $input] -path_delay $delay]]
  set time($role) [sta::time_sta_ui [expr {[$end target_clk_time] - [$end slack]}]]
}
foreach {delay edge} {max latest min earliest} {
  set end [worst_end [find_timing_paths -to [get_ports $output] -path_delay $delay]]
  set time($edge) [sta::time_sta_ui [$end data_arrival_time]]
}
puts [format "Arc %s %s pix_clk setup %.4f hold %.4f" $corner $input $time(setup) $time(hold)]
puts [format "Arc %s %s pix_clk latest %.4f earliest %.4f" $corner $output $time(latest) $time(earliest)]
