source flow/common.tcl
load_stage 3_3_place_detail

# Wire estimates from here on foretell the extraction of the routed layout.
set_extraction_rules_file $::env(RCX_RULES)

set block [ord::get_db_block]
set core [$block getCoreArea]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports

# BAND CENTER
lassign [logic_band] band_y0 band_y1
set center_x [microns [$core xCenter]]
set center_y [microns [expr {($band_y0 + $band_y1) / 2}]]

# A cell that stands inside the loop cluster's fence joins its region, or
# the legalizer would push it out of the fence.
proc join_region {inst} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
      }
    }
  }
}

# Cells of the clock network that the tree builder and the repairs must keep
proc keep_clock_cell {inst} {
  set_dont_touch [get_cells [$inst getName]]
  join_region $inst
}

# PIN-EDGE REGISTERS
# The loop cluster's fence reaches over the pin edges of the banks beside
# the center channel, and global placement left the registers of those pins
# outside it, up to 450 um away.  Read data then drives more than the
# macro's 64 fF limit.  Every register on a macro pin that lies farther
# than PIN_EDGE_REACH from it goes back to the pin edge before the tree is
# built, and joins the fence where it lands.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(PIN_EDGE_REACH) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set moved 0
foreach macro [find_macros] {
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {$flop eq $macro || [$flop findITerm SCD] eq "NULL"} {
        continue
      }
      set flop_box [$flop getBBox]
      set distance [expr {abs([$flop_box xCenter] - [$pin_box xCenter]) \
        + abs([$flop_box yCenter] - [$pin_box yCenter])}]
      if {$distance <= $reach} {
        continue
      }
      set x [expr {[$pin_box xCenter] - [$flop_box dx] / 2}]
      if {[$pin_box yCenter] < [$macro_box yCenter]} {
        set y [expr {[$macro_box yMin] - $halo - [$flop_box dy]}]
      } else {
        set y [expr {[$macro_box yMax] + $halo}]
      }
      $flop setLocation $x $y
      join_region $flop
      incr moved
    }
  }
}
puts "Pin-edge registers moved back to their macro pins: $moved"
detailed_placement

# PIXEL CLOCK TRUNK
# The pixel clock enters at the west edge, and its tree branches only from
# the band's center, so the root is a buffer there and the port drives it
# through a chain of repeaters laid along the band.
set port [lindex [[$block findBTerm $::env(CLOCK_TRUNK_PORT)] getBPins] 0]
set pin_x [microns [[$port getBBox] xMax]]
set pin_y [microns [[$port getBBox] yCenter]]
set length [expr {abs($center_x - $pin_x) + abs($center_y - $pin_y)}]
set steps [expr {int(ceil($length / $::env(CLOCK_TRUNK_SPACING)))}]

insert_buffer -net $::env(CLOCK_TRUNK_PORT) -buffer_cell $::env(CLOCK_TRUNK_CELL) \
  -location [list $center_x $center_y] -buffer_name clock_root -net_name clock_root_net]
for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
  set x [expr {$pin_x + ($center_x - $pin_x) * $step / double($steps)}]
  set y [expr {$pin_y + ($center_y - $pin_y) * $step / double($steps)}]
  insert_buffer -net $::env(CLOCK_TRUNK_PORT) -buffer_cell $::env(CLOCK_TRUNK_CELL) \
    -location [list $x $y] -buffer_name clock_trunk -net_name clock_trunk_net
}
foreach inst [$block getInsts] {
  if {[string match clock_root* [$inst getName]] || [string match clock_trunk* [$inst getName]]} {
    keep_clock_cell $inst
  }
}
puts [format "Clock trunk: %d buffers over %.0f um to the band center (%.1f, %.1f)" \
  $steps $length $center_x $center_y]
detailed_placement

# TREES
# The libraries allow a fanout of 8 on every net, clock nets included.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# Port budgets now count from the mean arrival of each tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SHIFT BALANCE
# In shift both clock pins carry the tester's one clock, so paths between
# the domains see the full difference of the two insertion delays.  The
# short register-port tree gets a delay line at its root that brings its
# mean arrival to the pixel clock's, taken over both corners, because the
# wire-heavy pixel tree scales less between them than the line does.
proc arrival_gap {} {
  set gap 0.0
  foreach corner {slow fast} {
    set gap [expr {$gap + ([mean_clock_arrival $::env(CLOCK_TRUNK_PORT) $corner] \
      - [mean_clock_arrival $::env(BALANCE_CLOCK) $corner]) / 2}]
  }
  return $gap
}
set balance_box [[lindex [[$block findBTerm $::env(BALANCE_CLOCK)] getBPins] 0] getBBox]
set balance_at [list [expr {[microns [$balance_box xMax]] + 20.0}] [microns [$balance_box yCenter]]]

set gap [arrival_gap]
puts [format "Mean arrival gap before the delay line: %.3f ns" $gap]
set count 0
set step $gap
while {$gap > $step / 2} {
  set inst [insert_buffer -net $::env(BALANCE_CLOCK) -buffer_cell $::env(BALANCE_CELL) \
    -location $balance_at -buffer_name clock_balance -net_name clock_balance_net]
  keep_clock_cell [$block findInst [get_full_name $inst]]
  estimate_parasitics -placement
  set left [arrival_gap]
  if {$count == 0} {
    set step [expr {$gap - $left}]
  }
  set gap $left
  incr count
}
detailed_placement
estimate_parasitics -placement
puts [format "Delay line: %d x %s of about %.3f ns" $count $::env(BALANCE_CELL) $step]
foreach corner {slow fast} {
  puts [format "Mean arrival at the %s corner: %s %.3f ns, %s %.3f ns" $corner \
    $::env(CLOCK_TRUNK_PORT) [mean_clock_arrival $::env(CLOCK_TRUNK_PORT) $corner] \
    $::env(BALANCE_CLOCK) [mean_clock_arrival $::env(BALANCE_CLOCK) $corner]]
}

# The port delays follow the new arrivals
read_constraints
estimate_parasitics -placement

# REPORTS
report_clock_skew > $reports/4_1_clock_skew.rpt
report_clock_latency > $reports/4_1_clock_latency.rpt
set largest_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set largest_fanout [expr {max($largest_fanout, [llength [$net getITerms]] - 1)}]
  }
}
puts "Largest clock net fanout: $largest_fanout"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 4_1_clock_tree
