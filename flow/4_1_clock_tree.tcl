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
# The libraries allow a fanout of 8 on every net, clock nets included.  The
# tree builder places no cell of its own inside the loop cluster's fence,
# so the buffers of the loop's registers stood on the fence's edge, up to
# 380 um from their registers.  Where CTS_INSIDE_FENCE is set, the regions
# are taken away while the tree is built and then made again, and every
# cell that stands inside one joins it.
set fence [expr {[info exists ::env(CTS_INSIDE_FENCE)] && $::env(CTS_INSIDE_FENCE) ne ""}]
set regions {}
if {$fence} {
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend regions [list [$region getName] [$region getRegionType] $boxes [$region getRegionInsts]]
    odb::dbRegion_destroy $region
  }
}

# The tree builder moves clock gates back toward their enables, so the
# gates that placement put at their registers' centroid are held there.
set held_gates {}
if {$::env(GATE_AT_CENTROID) ne ""} {
  foreach inst [$block getInsts] {
    if {[string match $::env(GATE_AT_CENTROID) [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
      $inst setPlacementStatus FIRM
      lappend held_gates $inst
    }
  }
}

clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}

foreach entry $regions {
  lassign $entry name type boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach inst $members {
    $region addInst $inst
  }
}
if {$fence} {
  join_regions
}

# Port budgets now count from the mean arrival of each tree.  Reading the
# constraints sources the platform's wire values, which replace the
# extraction rules, so the rules are set again after each reading.  With
# the platform's values the pixel tree read 0.5 ns later than extracted.
set ::clock_tree_built 1
read_constraints
set_extraction_rules_file $::env(RCX_RULES)
estimate_parasitics -placement

# GATED BRANCHES AND LEAVES
# The tree builder taps every clock gate at about the same depth and
# balances the trees behind the gates coarsely.  Behind three of the
# distance units' gates the registers came out 0.16 to 0.35 ns later than
# the free ones, which is most of the pixel clock's skew, and single leaf
# buffers still lay up to 0.16 ns off the mean.  First each branch behind a
# clock gate is measured at the slow corner against the mean arrival of the
# free registers, which no gate separates from the root, and then each leaf
# buffer against the mean of all registers.  A late branch is tapped on a
# net with an earlier arrival, with a delay buffer in front where the tap
# overshoots, and an early branch or leaf gets a delay buffer.  Each change
# is kept only if the group's mean comes nearer the target, and the groups
# are measured again after each round, because a new tap loads its net.

# Arrival of the rising edge at a register clock pin, midway between early
# and late, from the clock's edge
proc clock_arrival {pin} {
  with_output_to_variable report {report_arrival -scene slow -digits 6 $pin}
  foreach line [split $report \n] {
    if {[regexp {^\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+) f} $line -> clock mark early late]} {
      set edge [lindex [[lindex [get_clocks $clock] 0] waveform] [expr {$mark eq "v"}]]
      return [expr {($early + $late) / 2.0 - [sta::time_sta_ui $edge]}]
    }
  }
  error "no arrival at [get_full_name $pin]"
}

proc mean_arrival {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival $pin}]] / double([llength $pins])}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_buffer {inst} {
  return [get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [sta::is_clock [sta_pin $iterm]]} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

proc single_input {inst} {
  return [expr {[llength [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 1}]
}

# Clock gate of the branch that a register belongs to, or NULL for a free one
proc branch_gate {inst} {
  for {set driver [driver_of [[clock_input $inst] getNet]]} {$driver ne "NULL"} \
    {set driver [driver_of [[clock_input $driver] getNet]]} {
    if {![single_input $driver]} {
      return $driver
    }
  }
  return NULL
}

# Walks the clock network below a net.  Registers are filed by the clock
# gate above them (their branch) and by the buffer or inverter that drives
# them (their leaf).  Each net is filed by the gate or inverter that starts
# the stretch of like polarity that it belongs to, because a group may be
# tapped on any net of its own stretch.
proc walk_clock {net branch stretch} {
  dict lappend ::stretch_nets $stretch $net
  dict set ::net_stretch $net $stretch
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    set inputs [llength [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? 1 : [continue]}}]]
    if {[get_property [sta_pin $iterm] is_register_clock]} {
      dict lappend ::branch_sinks $branch [sta_pin $iterm]
      set driver [driver_of $net]
      if {[llength [lmap other [$driver getITerms] {expr {[$other isInputSignal] ? 1 : [continue]}}]] == 1} {
        dict lappend ::leaf_sinks $driver [sta_pin $iterm]
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        walk_clock [$output getNet] [expr {$inputs == 1 ? $branch : $inst}] \
          [expr {$inputs == 1 && [is_buffer $inst] ? $stretch : $inst}]
      }
    }
  }
}

# Groups of one kind, branches or leaves, as {target {instance pins ...}}
proc clock_groups {root_net kind} {
  foreach name {branch_sinks leaf_sinks stretch_nets net_stretch removed_nets} {
    set ::$name {}
  }
  walk_clock $root_net free free
  if {$kind eq "branches"} {
    return [list [mean_arrival [dict get $::branch_sinks free]] [dict remove $::branch_sinks free]]
  }
  return [list [mean_arrival [concat {*}[dict values $::branch_sinks]]] $::leaf_sinks]
}

proc insert_delay {inst} {
  set box [$inst getBBox]
  set buffer [insert_buffer -load_pins [list [sta_pin [clock_input $inst]]] -buffer_cell $::env(BALANCE_CELL) \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
    -buffer_name clock_branch_delay -net_name clock_branch_delay_net]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

# Connects a group's clock input to the net given, with a delay buffer in
# front where asked, and keeps the change if the group's mean comes nearer
# the target by 20 ps.  Buffers left without loads are removed.
proc try_change {inst pins target net delay} {
  set before [expr {[mean_arrival $pins] - $target}]
  set input [clock_input $inst]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  set buffer [expr {$delay ? [insert_delay $inst] : "NULL"}]
  estimate_parasitics -placement
  set after [expr {[mean_arrival $pins] - $target}]
  if {abs($after) >= abs($before) - 0.02} {
    if {$buffer ne "NULL"} {
      set below [$input getNet]
      $input disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $below
    } else {
      $input disconnect
    }
    $input connect $old
    estimate_parasitics -placement
    return 0
  }
  if {$buffer ne "NULL"} {
    keep_clock_cell $buffer
  }
  while {$old ne $net && [llength [$old getITerms]] == 1} {
    set driver [driver_of $old]
    set above [[clock_input $driver] getNet]
    dict set ::removed_nets $old 1
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $above
  }
  puts [format "%s %+.3f ns, now %+.3f ns on %s%s" [$inst getName] $before $after [$net getName] \
    [expr {$delay ? " behind a delay buffer" : ""}]]
  return 1
}

# Tries the nets whose arrival makes up the difference best: those above
# the group, and those of its own stretch within reach (in um), each with
# room for one more load, where the libraries allow a fanout of 8
# (CTS_CLUSTER_SIZE) on every net.  Where a tap overshoots, a delay buffer
# of about 0.12 ns goes in front, and an early group may get a delay buffer
# alone.  A reach of 0 tries no taps.
proc balance_group {inst pins target reach} {
  set offset [expr {[mean_arrival $pins] - $target}]
  set input [clock_input $inst]
  set here [clock_arrival [sta_pin $input]]
  set box [$inst getBBox]
  set reach [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set nets {}
  if {$reach > 0} {
    set driver [driver_of [$input getNet]]
    while {$driver ne "NULL" && [is_buffer $driver] && ![$driver isDoNotTouch]} {
      set above [[clock_input $driver] getNet]
      lappend nets $above
      set driver [driver_of $above]
    }
    foreach net [dict get $::stretch_nets [dict get $::net_stretch [$input getNet]]] {
      if {[dict exists $::removed_nets $net]} {
        continue
      }
      set place [[driver_of $net] getBBox]
      if {abs([$place xCenter] - [$box xCenter]) + abs([$place yCenter] - [$box yCenter]) <= $reach} {
        lappend nets $net
      }
    }
  }
  set own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend own [$iterm getNet]
    }
  }
  set choices {}
  if {$offset < 0} {
    lappend choices [list [expr {abs($offset + 0.12)}] [$input getNet] 1]
  }
  foreach net [lsort -unique $nets] {
    if {[dict exists $::removed_nets $net] || $net eq [$input getNet] || $net in $own
        || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    set driver [driver_of $net]
    set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set left [expr {$offset - $here + [clock_arrival [sta_pin $output]]}]
    lappend choices [list [expr {abs($left)}] $net 0]
    if {$left < 0} {
      lappend choices [list [expr {abs($left + 0.12)}] $net 1]
    }
  }
  foreach choice [lrange [lsort -real -index 0 $choices] 0 2] {
    lassign $choice left net delay
    if {$left < abs($offset) - 0.02 && [try_change $inst $pins $target $net $delay]} {
      return 1
    }
  }
  return 0
}

# Rounds of changes to the groups of one kind that lie farther than the
# tolerance from their target, the mean plus a lift, until a round changes
# nothing.  With BALANCE_LATEST_FIRST set, the latest groups go first, so
# that they take the earliest nets while these still have room.
proc balance {root_net kind tolerance reach lift} {
  lassign [clock_groups $root_net $kind] target
  set target [expr {$target + $lift}]
  for {set round 1} {$round <= 4} {incr round} {
    lassign [clock_groups $root_net $kind] current groups
    set changed 0
    set order [dict keys $groups]
    if {$::env(BALANCE_LATEST_FIRST) ne ""} {
      set order [lmap entry [lsort -real -decreasing -index 1 [lmap inst $order \
        {list $inst [mean_arrival [dict get $groups $inst]]}]] {lindex $entry 0}]
    }
    foreach inst $order {
      set pins [dict get $groups $inst]
      if {abs([mean_arrival $pins] - $target) > $tolerance} {
        incr changed [balance_group $inst $pins $target $reach]
      }
    }
    lassign [clock_groups $root_net $kind] current groups
    set offsets [dict values [dict map {inst pins} $groups {expr {[mean_arrival $pins] - $target}}]]
    puts [format "Clock %s, round %d: %d changed, %+.3f to %+.3f ns from %.3f ns" $kind $round $changed \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $target]
    if {$changed == 0} {
      break
    }
  }
}

foreach inst [$block getInsts] {
  if {[string match clock_root* [$inst getName]]} {
    set root_net [[$inst findITerm X] getNet]
  }
}
balance $root_net branches 0.05 400 0.0

# SRAM CLOCK PINS
# The macro's read data arrives 6.4 to 6.8 ns after its clock at the slow
# corner and is captured on the next edge, with no logic to size between.
# Where SRAM_CLOCK_LEAD is set, each macro's clock pin must lead the mean
# arrival of its capture registers by that much, and a macro that comes
# later gets its clock gate tapped on an earlier net of the tree.  The pins
# aim SRAM_CLOCK_MARGIN beyond the lead, because the routed layout has read
# up to 0.03 ns less lead than the estimates.  The taps come before the
# leaves are balanced, so that the leaves see the load that a tap adds to
# its new net.
proc capture_clock_pins {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {$flop ne $macro && [$flop findITerm CLK] ne "NULL"} {
        lappend pins [sta_pin [$flop findITerm CLK]]
      }
    }
  }
  return $pins
}

# Arrival spread over every register of the tree
proc register_spread {root_net} {
  clock_groups $root_net leaves
  set arrivals [lmap pin [concat {*}[dict values $::branch_sinks]] {clock_arrival $pin}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# A pin that no tap brings to its aim gets a delay buffer in front of its
# capture registers' gate instead.  The buffer is kept if the lead then
# reaches the aim and the registers' spread stays 0.05 ns inside
# CTS_MAX_SKEW, because routing has added up to 0.04 ns to the spread of the
# estimates.
proc lead_sram_clocks {root_net} {
  set margin [expr {[info exists ::env(SRAM_CLOCK_MARGIN)] && $::env(SRAM_CLOCK_MARGIN) ne ""
    ? $::env(SRAM_CLOCK_MARGIN) : 0.0}]
  set aim [expr {$::env(SRAM_CLOCK_LEAD) + $margin}]
  foreach macro [find_macros] {
    set pin [sta_pin [$macro findITerm A_CLK]]
    set gate [driver_of [[$macro findITerm A_CLK] getNet]]
    set captures [capture_clock_pins $macro]
    set lead [expr {[mean_arrival $captures] - [clock_arrival $pin]}]
    set now $lead
    for {set round 1} {$round <= 4 && $now < $aim} {incr round} {
      clock_groups $root_net branches
      if {![balance_group $gate [list $pin] [expr {[mean_arrival $captures] - $aim}] 400]} {
        break
      }
      set now [expr {[mean_arrival $captures] - [clock_arrival $pin]}]
    }

    set capture [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [lindex $captures 0]]]]
    set capture_gate [branch_gate $capture]
    set delayed 0
    if {$now < $aim && $capture_gate ne "NULL"} {
      set input [clock_input $capture_gate]
      set above [$input getNet]
      set buffer [insert_delay $capture_gate]
      estimate_parasitics -placement
      set later [expr {[mean_arrival $captures] - [clock_arrival $pin]}]
      if {$later >= $aim && [register_spread $root_net] <= $::env(CTS_MAX_SKEW) - 0.05} {
        keep_clock_cell $buffer
        set now $later
        set delayed 1
      } else {
        set below [$input getNet]
        $input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $below
        $input connect $above
        estimate_parasitics -placement
      }
    }
    puts [format "SRAM clock %s: lead %.3f ns, now %.3f ns%s" [$macro getName] $lead $now \
      [expr {$delayed ? ", capture registers behind a delay buffer" : ""}]]
  }
}

if {$::env(SRAM_CLOCK_LEAD) ne ""} {
  lead_sram_clocks $root_net
}

# Leaves get delay buffers only.  In a trial that tapped leaves too, the
# taps loaded the nets that they moved to, and the leaves left there came
# out up to 0.23 ns late.  The leaves aim 0.04 ns above the mean, so that a
# delay buffer lifts an early leaf into the band that the latest branches
# set.
balance $root_net leaves 0.07 0 0.04

# The leaves' delay buffers move the capture registers, so every SRAM clock
# pin is measured again.
if {$::env(SRAM_CLOCK_LEAD) ne ""} {
  lead_sram_clocks $root_net
}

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
set_extraction_rules_file $::env(RCX_RULES)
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
