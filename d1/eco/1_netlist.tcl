source flow/common.tcl

# START
# D's routed database.  The patch's nets are found from the bridge's
# registers and ports, and its cells among the spares by distance, never by
# the numbers that synthesis gave its gates.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(D1_START)

set db [ord::get_db]
set block [ord::get_db_block]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports

# D'S CELLS
# Kept beside the database, so that the final step can show that no cell
# was added, removed, resized or moved.
set listing [open [stage_file d_cells txt] w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $listing [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
close $listing

# QUERIES
# Fanout limit of the kit's Liberty, which binds the nets that gain loads
set max_fanout 8

proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$_" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {inst x y} {
  lassign [center $inst] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# The net of a port past the buffers that the flow put behind it
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {[llength [loads $net]] == 1} {
    set inst [[lindex [loads $net] 0] getInst]
    if {![regexp {^sg13g2_buf_\d+$} [master_of $inst]]} {
      break
    }
    set net [output_net $inst]
  }
  return $net
}

# BRIDGE
set state0 [register u_reg_bridge.state\[0\]]
set state1 [register u_reg_bridge.state\[1\]]
set ack [register u_reg_bridge.ack_out]
set fresh [register u_reg_bridge.request_fresh]

set state0_q [pin_net $state0 Q]
set state1_q [pin_net $state1 Q]
set ack_q [pin_net $ack Q]
set cfg_reset [pin_net $state0 RESET_B]
set pixel_released [pin_net $fresh RESET_B]
set request [port_net reg_req]

# Issue is the 4-input gate that takes the NOR of state[0] and state[1]
# (IDLE, as DONE has state[2] set) together with the request.
set idle_gate ""
foreach iterm [loads $state0_q] {
  set inst [$iterm getInst]
  if {[regexp {^sg13g2_nor2_\d+$} [master_of $inst]]
      && [lsort [list [pin_net $inst A] [pin_net $inst B]]] eq [lsort [list $state0_q $state1_q]]} {
    lappend idle_gate $inst
  }
}
if {[llength $idle_gate] != 1} {
  error "[llength $idle_gate] gates take the NOR of state\[0\] and state\[1\]"
}
set idle [output_net $idle_gate]
set issue_pin ""
foreach iterm [loads $idle] {
  set inst [$iterm getInst]
  if {[regexp {^sg13g2_nand4_\d+$} [master_of $inst]]} {
    set pins {}
    foreach pin {A B C D} {
      lappend pins [pin_net $inst $pin]
    }
    if {$request in $pins} {
      lappend issue_pin $iterm
    }
  }
}
if {[llength $issue_pin] != 1} {
  error "[llength $issue_pin] NAND4 gates take IDLE and reg_req"
}
set issue_gate [$issue_pin getInst]
puts "Issue gate [$issue_gate getName], IDLE on pin [[$issue_pin getMTerm] getName] from [$idle_gate getName]"

# SPARES
# Each kind is taken nearest to the bridge's state register.  A spare is
# free while every input is on its group's tie net and its output is open.
lassign [center $state0] anchor_x anchor_y
proc spare_free {inst} {
  if {[output_net $inst] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match sg13g2_tielo* [master_of [driver $net]]]} {
        return 0
      }
    }
  }
  return 1
}

set taken {}
set tie_nets [dict create]
proc take_spare {master} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(SPARE_PREFIX)* [$inst getName]] || [master_of $inst] ne $master
        || $inst in $::taken || ![spare_free $inst]} {
      continue
    }
    set span [distance $inst $::anchor_x $::anchor_y]
    if {$best eq "" || $span < [lindex $best 1]} {
      set best [list $inst $span]
    }
  }
  if {$best eq ""} {
    error "no free spare $master"
  }
  lappend ::taken [lindex $best 0]
  [lindex $best 0] setDoNotTouch 0
  foreach iterm [[lindex $best 0] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      dict set ::tie_nets [$net getName] $net
    }
  }
  puts [format "Spare %s (%s), %.1f um from the state register" \
    [[lindex $best 0] getName] $master [microns [lindex $best 1]]]
  return [lindex $best 0]
}

# EDITS
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc gate {inst pins} {
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
}

# Placement and routing keep the other nets' wires, so the incremental
# global router has to follow every edit from here on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
foreach {layer share} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# THE WAIT
# ack_wait is set at an edge that sees reg_ack and reg_req high, held while
# reg_req stays high, and cleared by both resets at once.  issue takes its
# complement through the IDLE input.
set flop [take_spare sg13g2_sdfrbpq_1]
set next_n [take_spare sg13g2_o21ai_1]
set next [take_spare sg13g2_inv_1]
set idle_free [take_spare sg13g2_nor3_1]
set reset_n [take_spare sg13g2_nor2_1]
set reset [take_spare sg13g2_inv_1]

set wait [new_net u_reg_bridge.ack_wait]
set next_n_net [new_net u_reg_bridge.ack_wait_next_n]
set next_net [new_net u_reg_bridge.ack_wait_next]
set idle_free_net [new_net u_reg_bridge.idle_free]
set reset_n_net [new_net u_reg_bridge.ack_wait_reset]
set reset_net [new_net u_reg_bridge.ack_wait_reset_n]

gate $next_n [list A1 $wait A2 $ack_q B1 $request Y $next_n_net]
gate $next [list A $next_n_net Y $next_net]
gate $idle_free [list A $state0_q B $state1_q C $wait Y $idle_free_net]
gate $reset_n [list A $cfg_reset B $pixel_released Y $reset_n_net]
gate $reset [list A $reset_n_net Y $reset_net]
connect $issue_gate [[$issue_pin getMTerm] getName] $idle_free_net
connect $flop D $next_net
connect $flop RESET_B $reset_net
connect $flop Q $wait

# CLOCK
# The flop hangs on the nearest cfg_clk leaf that drives register clock pins
# only and stays within the fanout limit.
proc register_leaf {net} {
  foreach iterm [loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![$master isSequential]
        || [string match *lgcp* [$master getName]]} {
      return 0
    }
  }
  return 1
}

regsub {^clknet_leaf_\d+_} [[pin_net $state0 CLK] getName] {clknet_leaf_*_} cfg_leaves
lassign [center $flop] flop_x flop_y
set best ""
foreach net [$block getNets] {
  if {![string match $cfg_leaves [$net getName]] || ![register_leaf $net]
      || [llength [loads $net]] >= $max_fanout} {
    continue
  }
  set span [distance [driver $net] $flop_x $flop_y]
  if {$best eq "" || $span < [lindex $best 1]} {
    set best [list $net $span]
  }
}
if {$best eq ""} {
  error "no cfg_clk leaf can take [$flop getName]"
}
set leaf [lindex $best 0]
connect $flop CLK $leaf
puts [format "Clock of %s from %s, %.1f um from its buffer" [$flop getName] [$leaf getName] \
  [microns [lindex $best 1]]]

# SCAN
# The flop joins the cfg_clk registers behind the lockup latch, after the
# nearest of them, and takes its scan enable from the branch of the scan
# enable's tree that has room and a pin nearest to it.
proc chain_next {flop} {
  set found {}
  foreach iterm [loads [pin_net $flop Q]] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    }
  }
  set ports [[pin_net $flop Q] getBTerms]
  if {[llength $found] + [llength $ports] != 1} {
    error "[$flop getName] has [expr {[llength $found] + [llength $ports]}] chain links on its Q net"
  }
  if {[llength $ports]} {
    return [list port [lindex $ports 0]]
  }
  return [list pin [lindex $found 0]]
}

set after ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || $inst eq $flop
      || [string match $::env(SPARE_PREFIX)* [$inst getName]]
      || ![string match $cfg_leaves [[pin_net $inst CLK] getName]]} {
    continue
  }
  set span [distance $inst $flop_x $flop_y]
  if {$after eq "" || $span < [lindex $after 1]} {
    set after [list $inst $span]
  }
}
set after [lindex $after 0]
lassign [chain_next $after] kind link
connect $flop SCD [pin_net $after Q]
if {$kind eq "port"} {
  set old [$link getNet]
  $link disconnect
  touch $old
  $link connect $wait
  puts "Stitched after [$after getName] at the end of the chain, before [$link getName]"
} else {
  connect [$link getInst] SCD $wait
  puts "Stitched between [$after getName] and [[$link getInst] getName]"
}

# A branch whose wires stay on Metal3 and below is taken first, because a
# changed net is routed whole and would change the upper layers too.
proc upper_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 3} {
      return 1
    }
  }
  return 0
}

set best ""
foreach net [$block getNets] {
  if {![string match $::env(SCAN_ENABLE)_tree_* [$net getName]] || [llength [loads $net]] >= $max_fanout} {
    continue
  }
  set upper [upper_wire $net]
  foreach iterm [$net getITerms] {
    set span [distance [$iterm getInst] $flop_x $flop_y]
    if {$best eq "" || $upper < [lindex $best 1] || ($upper == [lindex $best 1] && $span < [lindex $best 2])} {
      set best [list $net $upper $span]
    }
  }
}
if {$best eq ""} {
  error "no scan enable branch can take [$flop getName]"
}
set enable [lindex $best 0]
puts [format "Scan enable of %s from %s, %.1f um from its nearest pin" [$flop getName] [$enable getName] \
  [microns [lindex $best 2]]]
connect $flop SCE $enable

# Every signal pin of a used spare is connected, and none is left on a tie
foreach inst $taken {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] [[$iterm getMTerm] getName] is not connected"
    }
    if {[$iterm isInputSignal] && [string match sg13g2_tie* [master_of [driver $net]]]} {
      error "[$inst getName] [[$iterm getMTerm] getName] is still tied"
    }
  }
}

# The ties keep dont_touch for the spares still free
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# USED SPARES
set listing [open [stage_file used_spares txt] w]
foreach inst $taken {
  lassign [center $inst] x y
  puts $listing [format "%s %s %.2f %.2f" [$inst getName] [master_of $inst] [microns $x] [microns $y]]
}
puts $listing "flop [$flop getName] clock [$leaf getName] after [$after getName]"
close $listing

# TOUCHED NETS
# Nets that gained or lost a pin lose their wires and are routed again.
# All others keep D's wires.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_d1_congestion.rpt

# The layer range stays set in the database, and the detailed router would
# route anew every net with wire above it, so D's range comes back once the
# changed nets have their guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "Spares used: [llength $taken]"
puts "Nets to route again: [dict size $touched]"
set listing [open [stage_file 1_netlist nets] w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing

save_stage 1_netlist
