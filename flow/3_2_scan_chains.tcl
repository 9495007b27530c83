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

global_connect

# Every endpoint, the scan inputs and outputs included, must be timed
tee -variable log [list check_setup -verbose -unconstrained_endpoints]
if {[string match "*unconstrained*" $log]} {
  error "Unconstrained endpoints after scan stitching"
}

save_stage 3_2_scan_chains
