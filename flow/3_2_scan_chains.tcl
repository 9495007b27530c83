source flow/common.tcl
load_stage 3_1_place_global

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK OF EACH FLOP
# The clock pin is traced back through buffers, inverters and clock gates to
# its port, which gives the domain and whether the flop takes the falling edge.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  error "Net [$net getName] has no driver"
}

proc clock_of {flop} {
  set inverted 0
  set net [[$flop findITerm CLK] getNet]
  while 1 {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return [list $driver $inverted]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob $master {
      *_inv_* {
        set inverted [expr {!$inverted}]
        set input A
      }
      *_buf_* {
        set input A
      }
      *lgcp_* {
        set input CLK
      }
      default {
        error "Clock of [$flop getName] passes $master"
      }
    }
    set net [[$cell findITerm $input] getNet]
  }
}

set falling {}
set rising {}
set tail {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  # Spare flops, whose clock is tied low, stay off the chains
  if {[string first $::env(SPARE_PREFIX) [$inst getName]] == 0} {
    continue
  }
  lassign [clock_of $inst] port inverted
  if {$port eq $::env(SCAN_TAIL_CLOCK)} {
    lappend tail $inst
  } elseif {$inverted} {
    lappend falling $inst
  } else {
    lappend rising $inst
  }
}
puts "Scan flops: [llength $falling] falling-edge, [llength $rising] rising-edge,\
 [llength $tail] on $::env(SCAN_TAIL_CLOCK)"

# CHAIN MEMBERS
# The pixel-clock flops are cut into vertical slabs of the core, west to
# east, one chain each.  Chain 0 starts and ends nearest the west pins, so it
# also carries the few flops of the tail clock, and takes fewer of the rest.
proc x_of {inst} {
  return [lindex [$inst getLocation] 0]
}
set chains $::env(SCAN_CHAINS)
set total [expr {[llength $falling] + [llength $rising] + [llength $tail]}]
set length [expr {($total + $chains - 1) / $chains}]
set pixel [lsort -integer -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} \
  [concat $falling $rising]]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$chain == 0 ? $length - [llength $tail] : $length}]
  set members($chain) [lrange $pixel $start [expr {$start + $size - 1}]]
  incr start $size
}

# ORDER
# Falling-edge flops head each chain, so the only edge change along a chain is
# from falling to rising, which shifts without a lockup.  Within each kind
# the chain goes to the nearest flop not yet taken.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc nearest_order {start cells} {
  lassign $start x y
  set points {}
  foreach cell $cells {
    lappend points [list $cell {*}[center_of $cell]]
  }
  set order {}
  while {[llength $points]} {
    set best 0
    set best_distance inf
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $points $best] cell x y
    lappend order $cell
    set points [lreplace $points $best $best]
  }
  return $order
}

proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc net_of {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_net_[incr ::scan_nets]]
    $term connect $net
  }
  return $net
}
set scan_nets 0

# A chain must not end on the first stage of a synchronizer, so the last
# flop of a kind that is not one is moved to the end.
proc keep_off_end {order} {
  set index [llength $order]
  while {[incr index -1] >= 0} {
    if {![string match $::env(SCAN_NOT_LAST) [[lindex $order $index] getName]]} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  return $order
}

proc is_falling {inst} {
  return [expr {[lsearch -exact $::falling $inst] >= 0}]
}

# STITCHING
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
lassign $::env(TIEHI_CELL_AND_PORT) tie_cell tie_port
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [format "%s\[%d\]" $::env(SCAN_IN) $chain]
  set scan_out [format "%s\[%d\]" $::env(SCAN_OUT) $chain]
  set head {}
  set body {}
  foreach inst $members($chain) {
    if {[is_falling $inst]} {
      lappend head $inst
    } else {
      lappend body $inst
    }
  }
  set order [nearest_order [pin_center $scan_in] $head]
  set from [expr {[llength $order] ? [center_of [lindex $order end]] : [pin_center $scan_in]}]
  set order [concat $order [keep_off_end [nearest_order $from $body]]]

  set previous [net_of [$block findBTerm $scan_in]]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q]]
  }

  # Tail clock behind a latch that holds while the pixel clock is high
  if {$chain == 0 && [llength $tail]} {
    set last [lindex $order end]
    set latch [odb::dbInst_create $block $lockup_master scan_lockup]
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_lockup_tie]
    set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
    [$tie findITerm $tie_port] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $previous
    lassign [$last getLocation] x y
    foreach cell [list $latch $tie] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    set tail_order [keep_off_end [nearest_order [center_of $last] $tail]]

    foreach inst $tail_order {
      [$inst findITerm SCD] connect $previous
      set previous [net_of [$inst findITerm Q]]
    }
    set order [concat $order $tail_order]
  }

  # Scan out takes the last Q in place of its tie-off
  set port [$block findBTerm $scan_out]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous
  puts "Chain $chain: [llength $order] flops, [llength $head] falling-edge at the head"
}

# SPARE CELLS
# Where SPARE_CELLS lists a group's masters, groups of spare cells go in
# after the chains are stitched, so that no chain takes their flops.  Each
# group ties every input to a tie cell of its own and leaves its outputs
# open.  The clusters of SPARE_CLUSTERS (name, groups, register patterns,
# where a leading ! leaves registers out) get groups among their registers
# as global placement left them, and a grid of SPARE_GRID_PITCH covers the
# channel and the bands beside the macro columns, each of its points
# dropped where a cluster's group already stands in its cell.  Detailed
# placement legalizes them.
proc matches {name patterns} {
  set found 0
  foreach pattern $patterns {
    if {[string index $pattern 0] eq "!"} {
      if {[string match [string range $pattern 1 end] $name]} {
        return 0
      }
    } elseif {[string match $pattern $name]} {
      set found 1
    }
  }
  return $found
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "No master $name for the spare cells"
  }
  return $master
}

if {$::env(SPARE_CELLS) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign $::env(SPARE_TIE_CELL_AND_PORT) spare_tie_cell spare_tie_port

  # Group layout: rows as wide as the widest cell and the tie cell, filled
  # widest first
  set spare_cells {}
  foreach name $::env(SPARE_CELLS) {
    lappend spare_cells [list $name [[spare_master $name] getWidth]]
  }
  set spare_cells [lsort -integer -decreasing -index 1 $spare_cells]
  lappend spare_cells [list $spare_tie_cell [[spare_master $spare_tie_cell] getWidth]]
  set row_limit [expr {[lindex $spare_cells 0 1] + [lindex $spare_cells end 1]}]
  set row_ends {}
  set group_layout {}
  foreach cell $spare_cells {
    lassign $cell name width
    set row 0
    while {$row < [llength $row_ends] && [lindex $row_ends $row] + $width > $row_limit} {
      incr row
    }
    if {$row == [llength $row_ends]} {
      lappend row_ends 0
    }
    lappend group_layout [list $name [lindex $row_ends $row] $row]
    lset row_ends $row [expr {[lindex $row_ends $row] + $width}]
  }
  set group_width [tcl::mathfunc::max {*}$row_ends]
  set group_height [expr {[llength $row_ends] * $row_height}]

  # Free areas: the channel between the macro columns' halos, over the
  # core's height, and the band beside each column between its macros' halos
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  lassign [logic_band] band_y0 band_y1
  set channel_x0 [$core xMin]
  set channel_x1 [$core xMax]
  foreach macro [find_macros] {
    set box [$macro getBBox]
    if {[$box xCenter] < [$core xCenter]} {
      set channel_x0 [expr {max($channel_x0, [$box xMax] + $halo)}]
    } else {
      set channel_x1 [expr {min($channel_x1, [$box xMin] - $halo)}]
    }
  }
  set free_areas [list \
    [list $channel_x0 [$core yMin] $channel_x1 [$core yMax]] \
    [list [$core xMin] [expr {$band_y0 + $halo}] $channel_x0 [expr {$band_y1 - $halo}]] \
    [list $channel_x1 [expr {$band_y0 + $halo}] [$core xMax] [expr {$band_y1 - $halo}]]]

  # A group's lower left corner on the rows and sites, with the whole group
  # inside the free area nearest to the center asked for
  proc snap {value low origin step} {
    set value [expr {$origin + int(floor(double($value - $origin) / $step)) * $step}]
    return [expr {$value < $low ? $value + $step : $value}]
  }

  proc group_corner {x y} {
    set best ""
    foreach area $::free_areas {
      lassign $area x0 y0 x1 y1
      set corner_x [expr {min(max($x - $::group_width / 2, $x0), $x1 - $::group_width)}]
      set corner_y [expr {min(max($y - $::group_height / 2, $y0), $y1 - $::group_height)}]
      set corner_x [snap $corner_x $x0 [$::core xMin] $::site_width]
      set corner_y [snap $corner_y $y0 [$::core yMin] $::row_height]
      set shift [expr {abs($corner_x + $::group_width / 2 - $x) + abs($corner_y + $::group_height / 2 - $y)}]
      if {$best eq "" || $shift < [lindex $best 2]} {
        set best [list $corner_x $corner_y $shift]
      }
    }
    return [lrange $best 0 1]
  }

  set spare_count 0
  set spare_area 0.0
  set group_centers {}
  proc add_group {name x y} {
    set block [ord::get_db_block]
    lassign [group_corner $x $y] corner_x corner_y
    set prefix $::env(SPARE_PREFIX)$name
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set index 0
    foreach cell $::group_layout {
      lassign $cell master offset row
      if {$index == [llength $::group_layout] - 1} {
        set inst [odb::dbInst_create $block [spare_master $master] ${prefix}_tie]
        [$inst findITerm $::spare_tie_port] connect $tie_net
      } else {
        set inst [odb::dbInst_create $block [spare_master $master] ${prefix}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      $inst setLocation [expr {$corner_x + $offset}] [expr {$corner_y + $row * $::row_height}]
      $inst setPlacementStatus PLACED

      # Flops are left free, since a dont_touch flop stops the tree builder
      if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
      incr ::spare_count
      set ::spare_area [expr {$::spare_area + [master_area [$inst getMaster]]}]
      incr index
    }
    $tie_net setDoNotTouch 1
    lappend ::group_centers [list [expr {$corner_x + $::group_width / 2}] [expr {$corner_y + $::group_height / 2}]]
  }

  # Clusters: the first group goes beside the register nearest the middle
  # of the cluster, each next one beside the register farthest from the
  # groups so far, so that the longest way to a spare is short.  Then each
  # group moves to the middle of the registers that it is nearest to.
  proc span {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  proc middle_register {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set middle [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    set best [lindex $points 0]
    foreach point $points {
      if {[span $point $middle] < [span $best $middle]} {
        set best $point
      }
    }
    return $best
  }

  proc nearest_site {point sites} {
    set best 0
    for {set index 1} {$index < [llength $sites]} {incr index} {
      if {[span $point [lindex $sites $index]] < [span $point [lindex $sites $best]]} {
        set best $index
      }
    }
    return $best
  }

  proc cluster_sites {points groups} {
    set sites [list [middle_register $points]]
    while {[llength $sites] < $groups} {
      set farthest [lindex $points 0]
      set farthest_span -1
      foreach point $points {
        set near [span $point [lindex $sites [nearest_site $point $sites]]]
        if {$near > $farthest_span} {
          set farthest $point
          set farthest_span $near
        }
      }
      lappend sites $farthest
    }
    for {set round 0} {$round < 3} {incr round} {
      set members [lrepeat [llength $sites] {}]
      foreach point $points {
        set index [nearest_site $point $sites]
        lset members $index [concat [lindex $members $index] [list $point]]
      }
      for {set index 0} {$index < [llength $sites]} {incr index} {
        if {[llength [lindex $members $index]]} {
          lset sites $index [middle_register [lindex $members $index]]
        }
      }
    }
    return $sites
  }

  foreach {label groups patterns} $::env(SPARE_CLUSTERS) {
    set points {}
    foreach inst [$block getInsts] {
      if {[$inst findITerm SCD] ne "NULL" && [matches [$inst getName] $patterns]} {
        lappend points [center_of $inst]
      }
    }
    if {[llength $points] < $groups} {
      error "Spare cluster $label has [llength $points] registers for $groups groups"
    }
    set group 0
    foreach site [cluster_sites $points $groups] {
      add_group ${label}_[incr group] {*}$site
    }
    puts "Spare cluster $label: $groups groups among [llength $points] registers"
  }

  # Grid
  set pitch [expr {$::env(SPARE_GRID_PITCH) * $dbu}]
  set cluster_centers $group_centers
  set grid_groups 0
  foreach area $free_areas {
    lassign $area x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set rows [expr {max(1, round(($y1 - $y0) / $pitch))}]
    set cell_width [expr {double($x1 - $x0) / $columns}]
    set cell_height [expr {double($y1 - $y0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($x0 + ($column + 0.5) * $cell_width)}]
        set y [expr {round($y0 + ($row + 0.5) * $cell_height)}]
        set taken 0
        foreach center $cluster_centers {
          lassign $center center_x center_y
          if {abs($center_x - $x) <= $cell_width / 2 && abs($center_y - $y) <= $cell_height / 2} {
            set taken 1
          }
        }
        if {!$taken} {
          add_group grid_[incr grid_groups] $x $y
        }
      }
    }
  }
  puts "Spare grid: $grid_groups groups at a pitch of $::env(SPARE_GRID_PITCH) um"
  puts [format "Spare cells: %d in %d groups of %d, %.0f um2" $spare_count [llength $group_centers] \
    [llength $group_layout] $spare_area]
}

global_connect

# Every endpoint, the scan inputs and outputs included, must be timed
tee -variable log [list check_setup -verbose -unconstrained_endpoints]
if {[string match "*unconstrained*" $log]} {
  error "Unconstrained endpoints after scan stitching"
}

save_stage 3_2_scan_chains
