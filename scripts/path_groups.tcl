set mode $::env(PATH_GROUPS_MODE)
set corner $::env(PATH_GROUPS_CORNER)
set spef $::env(PATH_GROUPS_SPEF)
set output $::env(PATH_GROUPS_OUTPUT)

# LIBRARIES AND LAYOUT
foreach lib $::env(PATH_GROUPS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATH_GROUPS_DB)

# ESTIMATES BEFORE ROUTING
# With PATH_GROUPS_SPEF=placement a placed or clock-tree database is timed on
# wires estimated from placement with the flow's wire values, and its clocks
# stay ideal until the tree is built.
if {$spef eq "placement"} {
  set ::clock_tree_built [expr {[llength [get_cells -quiet clock_root*]] > 0}]
  tee -variable log [list read_sdc $::env(PATH_GROUPS_SDC)]
  if {[regexp -line {^.*WARNING STA-.*(?:not found|nothing|empty).*$} $log unmatched]} {
    error "Constraints that match nothing in $::env(PATH_GROUPS_SDC):\n$unmatched"
  }
  source $::env(SET_RC_TCL)
  if {$::clock_tree_built} {
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  estimate_parasitics -placement
  set_cmd_units -time ns -capacitance fF
} else {
  # PARASITICS AND CONSTRAINTS
  # One mode and one corner, timed as sign-off times them.  A load that the
  # constraints set after the SPEF is timed wrongly until the SPEF is read
  # again, so it is read on both sides of the SDC.
  if {![file isfile $spef]} {
    error "no parasitics for $corner: $spef"
  }
  read_spef $spef
  set ::clock_tree_built 1
  tee -variable log [list read_sdc $::env(PATH_GROUPS_SDC)]
  if {[regexp -line {^.*WARNING STA-.*(?:not found|nothing|empty).*$} $log unmatched]} {
    error "Constraints that match nothing in $::env(PATH_GROUPS_SDC):\n$unmatched"
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef
  set_cmd_units -time ns -capacitance fF

  # A driver without parasitics is allowed only where its net has no load,
  # such as the SRAM outputs that are left open.
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "cannot find $name, which $spef leaves without parasitics"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      error "$name drives a loaded net that $spef does not annotate"
    }
  }
}

# GROUPS
# Each line of the table is one search: group, label, modes, from and to.
# A side is "-" for any, "clock:NAME", or "pins:EXPRESSION" on whole pin and
# port names, and an expression that finds nothing stops the report.
set pins [concat [get_pins *] [get_ports *]]
set names [lmap pin $pins {get_full_name $pin}]

proc resolve {side} {
  if {$side eq "-"} {
    return {}
  }
  if {[regexp {^clock:(.+)$} $side -> name]} {
    return [get_clocks $name]
  }
  if {![regexp {^pins:(.+)$} $side -> pattern]} {
    error "unknown search side '$side'"
  }
  set found {}
  foreach pin $::pins name $::names {
    if {[regexp -- $pattern $name]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "'$pattern' matches no pin or port"
  }
  return $found
}

set searches {}
set file [open $::env(PATH_GROUPS_TABLE)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  lassign [split $line \t] group label modes from to
  if {$mode ni [split $modes ,]} {
    continue
  }
  set filters {}
  foreach option {-from -to} side [list $from $to] {
    if {$side ne "-"} {
      lappend filters $option [resolve $side]
    }
  }
  dict lappend searches $group $filters
}
close $file
dict set searches overall [list {}]

# WORST PATHS
# Setup and recovery are searched as max paths and hold and removal as min
# paths.  Each endpoint counts once, by its worst path.
proc clock_name {end property} {
  set clock [get_property $end $property]
  if {$clock eq ""} {
    return ""
  }
  return [get_name $clock]
}

set table [open $output.tsv w]
set report [open $output.rpt w]
set empty {}
dict for {group filter_sets} $searches {
  set found 0
  foreach side {max min} {
    set ends {}
    foreach filters $filter_sets {
      lappend ends {*}[find_timing_paths -path_delay $side {*}$filters -group_path_count 1000000 \
        -endpoint_path_count 1]
    }
    set count [llength [lsort -unique [lmap end $ends {get_full_name [$end pin]}]]]
    if {!$count} {
      puts $table [join [list $mode $corner $group $side 0] \t]
      continue
    }
    incr found
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    set start [get_property $worst startpoint]
    set role [$worst check_role]
    if {[$worst is_path_delay]} {
      set role "$role, bounded"
    }
    puts $table [join [list $mode $corner $group $side $count \
      [format %.5f [sta::time_sta_ui [$worst slack]]] $role [get_full_name $start] \
      [get_full_name [$worst pin]] [clock_name $worst startpoint_clock] [clock_name $worst endpoint_clock]] \t]
    puts $report "GROUP $group, $side paths, $mode, $corner"
    tee -quiet -variable text [list report_checks -path_delay $side -from $start -to [$worst pin] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 4]
    puts $report $text
  }
  if {!$found} {
    lappend empty $group
  }
}
close $report
close $table

if {[llength $empty]} {
  error "groups that match no path in $mode at $corner: [join $empty {, }]"
}
puts "path groups: $output.tsv"
