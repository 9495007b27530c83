source flow/common.tcl

# START
# B's routed database.  Every object that the patch reaches is found from
# the registers of the RTL and the pins that connect them, not from the
# numbers that synthesis gave its gates.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(C_START)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $share
}

set db [ord::get_db]
set block [ord::get_db_block]
set reports [file join $::env(RESULTS_DIR) reports]
file mkdir $reports

# B'S CELLS
# Kept beside the database, so that the final step counts what the ECO
# added, resized and moved against B.
set start_cells [dict create]
set listing [open [stage_file b_cells txt] w]
foreach inst [$block getInsts] {
  if {[$inst isPhysicalOnly] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
  puts $listing [list [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $listing

# QUERIES
# Fanout limit of the kit's Liberty, which binds the nets that gain loads
set max_fanout 8

# Names of bus bits stand escaped in the database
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
  error "[$inst getName] drives no net"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# A net that can take more loads, or a buffered copy of it that can
proc net_with_room {net needed} {
  if {[llength [loads $net]] + $needed <= $::max_fanout} {
    return $net
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [master_of $inst]]} {
      set copy [output_net $inst]
      if {[llength [loads $copy]] + $needed <= $::max_fanout} {
        return $copy
      }
    }
  }
  error "neither [$net getName] nor a buffered copy can take $needed more loads"
}

# The cell behind a register's D pin, past buffers and inverters
proc logic_behind {net} {
  set inst [driver $net]
  while {[regexp {^sg13g2_(buf|inv)_\d+$} [master_of $inst]]} {
    set inst [driver [pin_net $inst A]]
  }
  return $inst
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# EDITS
set added {}
set touched [dict create]

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master name x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# INCREMENTAL ROUTE
# The fill comes out so that new cells find room, and the global router
# follows each edit from here on.
remove_fillers
global_route -start_incremental

# REGISTER BRIDGE
# The address holding register loads on issue, through an AND-OR gate whose
# other pair holds its own output on the complement of issue.  Issue is
# taken from there: the pair that holds the output gives the complement, and
# in the other pair issue is the pin that is not the address port.
proc from_port {net port} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![regexp {^sg13g2_buf_\d+$} [master_of $inst]]} {
      return 0
    }
    set net [pin_net $inst A]
  }
}

set hold_bit [register {u_reg_bridge.xfer_addr[0]}]
set hold_gate [logic_behind [pin_net $hold_bit D]]
if {[master_of $hold_gate] ne "sg13g2_a22oi_1"} {
  error "the address holding register is fed by [master_of $hold_gate], not an AND-OR gate"
}
set hold_q [pin_net $hold_bit Q]
set pairs {{A1 A2} {B1 B2}}
set issue ""
set issue_n ""
foreach pair $pairs other [lreverse $pairs] {
  foreach pin $pair partner [lreverse $pair] {
    if {[pin_net $hold_gate $pin] ne $hold_q} {
      continue
    }
    set issue_n [pin_net $hold_gate $partner]
    foreach candidate $other data [lreverse $other] {
      if {[from_port [pin_net $hold_gate $data] {reg_addr[0]}]} {
        set issue [pin_net $hold_gate $candidate]
      }
    }
  }
}
if {$issue eq "" || $issue_n eq ""} {
  error "the issue enables were not found at [$hold_gate getName]"
}
puts "Issue [$issue getName], its complement [$issue_n getName]"
set issue [net_with_room $issue 1]

# reg_req past its port buffer
set request_port [[$block findBTerm reg_req] getNet]
set request_loads [loads $request_port]
set reg_req $request_port
if {[llength $request_loads] == 1 && [string match sg13g2_buf_* [master_of [[lindex $request_loads 0] getInst]]]} {
  set reg_req [output_net [[lindex $request_loads 0] getInst]]
}
set reg_req [net_with_room $reg_req 1]

# The abort reset synchronizer's output, read by the abort synchronizer
set abort_sync [register u_reg_bridge.u_abort_sync.stage1]
set pixel_released [net_with_room [pin_net $abort_sync D] 4]
puts "Pixel reset released on cfg_clk: [$pixel_released getName]"

set request_reg [register u_reg_bridge.request]
set request_q [net_with_room [pin_net $request_reg Q] 1]
lassign [$request_reg getLocation] bridge_x bridge_y

# REGISTER FILE
set access_reg [register u_regs.access]
set access [pin_net $access_reg Q]
set start [net_with_room [pin_net $access_reg D] 1]
set access_n ""
foreach iterm [loads $access] {
  set inst [$iterm getInst]
  if {[regexp {^sg13g2_inv_\d+$} [master_of $inst]] && [llength [loads [output_net $inst]]] + 2 <= $max_fanout} {
    set access_n [output_net $inst]
    break
  }
}
if {$access_n eq ""} {
  error "no inverted copy of [$access getName] can take two more loads"
}

# The command's write bit is read by the write enable and by its own hold
# path, beside the scan path.  The hold path is the logic a few levels back
# from the register's D pin, and each other load takes the bit with repeats
# cut out.
proc logic_cone {net depth} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      continue
    }
    lappend found [$inst getName]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[logic_cone [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set command_we_reg [register u_regs.command_we]
set command_we [pin_net $command_we_reg Q]
set hold_cone [logic_cone [pin_net $command_we_reg D] 3]
set write_pins {}
foreach iterm [loads $command_we] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SCD" || [$inst getName] in $hold_cone} {
    continue
  }
  if {[string match sg13g2_buf_* [master_of $inst]]} {
    foreach load [loads [output_net $inst]] {
      if {[[$load getInst] getName] in $hold_cone} {
        error "[$inst getName] feeds both the write enable and the hold path of [$command_we getName]"
      }
    }
  }
  lappend write_pins $iterm
}
if {[llength $write_pins] == 0} {
  error "nothing but the scan and hold paths reads [$command_we getName]"
}
foreach iterm $write_pins {
  puts "Write enable at [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

lassign [$access_reg getLocation] regs_x regs_y

# The register file's reset, on the nearest branch with room
proc reset_branch {prefix needed x y} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || ![regexp {\$_DFFE?_PN0} [$inst getName]]} {
      continue
    }
    set net [pin_net $inst RESET_B]
    if {[llength [loads $net]] + $needed > $::max_fanout} {
      continue
    }
    if {$best eq "" || [distance $inst $x $y] < [lindex $best 1]} {
      set best [list $net [distance $inst $x $y]]
    }
  }
  if {$best eq ""} {
    error "no reset branch of $prefix can take $needed more loads"
  }
  return [lindex $best 0]
}
set regs_reset [reset_branch u_regs. 2 $regs_x $regs_y]

# A tie-high with room for the tag's capture register, which has no reset
set tie_high ""
set tie_distance ""
foreach inst [$block getInsts] {
  if {[master_of $inst] ne "sg13g2_tiehi" || [llength [loads [output_net $inst]]] >= $max_fanout} {
    continue
  }
  if {$tie_high eq "" || [distance $inst $regs_x $regs_y] < $tie_distance} {
    set tie_high [output_net $inst]
    set tie_distance [distance $inst $regs_x $regs_y]
  }
}
if {$tie_high eq "" || $tie_distance > 200000} {
  set tie [new_cell sg13g2_tiehi u_regs.eco_c_tie $regs_x $regs_y]
  set tie_high [new_net u_regs.tie_high]
  connect $tie L_HI $tie_high
}

# NEW REGISTERS
# Named as synthesis names them in the patched RTL.  request_fresh is held
# inverted, as synthesis maps a register that resets to one, so that it
# resets to zero like the rest.
set scan_flop sg13g2_sdfrbpq_1
set fresh_n   [new_cell $scan_flop {u_reg_bridge.request_fresh$_DFFE_PN1P_} $bridge_x $bridge_y]
set tag       [new_cell $scan_flop {u_reg_bridge.xfer_tag$_DFFE_PN0P_} $bridge_x $bridge_y]
set kept_1    [new_cell $scan_flop {u_reg_bridge.u_kept_sync.stage1$_DFF_PN0_} $bridge_x $bridge_y]
set kept_2    [new_cell $scan_flop {u_reg_bridge.u_kept_sync.stage2$_DFF_PN0_} $bridge_x $bridge_y]
set cmd_tag   [new_cell $scan_flop {u_regs.command_tag$_DFFE_PP_} $regs_x $regs_y]
set kept_tag  [new_cell $scan_flop {u_regs.kept_tag$_DFFE_PN0P_} $regs_x $regs_y]
set kept_ok   [new_cell $scan_flop {u_regs.kept_valid$_DFFE_PN0P_} $regs_x $regs_y]

set fresh_n_q [new_net u_reg_bridge.request_fresh_n]
set tag_q     [new_net u_reg_bridge.xfer_tag]
set kept_1_q  [new_net u_reg_bridge.u_kept_sync.stage1]
set kept_2_q  [new_net u_reg_bridge.u_kept_sync.stage2]
set cmd_tag_q [new_net u_regs.command_tag]
set kept_q    [new_net u_regs.kept_tag]
set kept_ok_q [new_net u_regs.kept_valid]
foreach {flop q} [list $fresh_n $fresh_n_q $tag $tag_q $kept_1 $kept_1_q $kept_2 $kept_2_q \
                       $cmd_tag $cmd_tag_q $kept_tag $kept_q $kept_ok $kept_ok_q] {
  connect $flop Q $q
}

# BRIDGE LOGIC
# request_fresh_n rises on issue and falls at an edge with reg_req low.  The
# tag follows the complement of the register file's kept tag while a new
# access waits and no request is up, and holds otherwise, so that a request
# issued again keeps its tag.
proc gate {master name x y pins} {
  set inst [new_cell $master $name $x $y]
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  return $inst
}

set fresh_d [new_net u_reg_bridge.request_fresh_n_next]
set tag_load [new_net u_reg_bridge.tag_load]
set kept_n [new_net u_reg_bridge.kept_synced_n]
set tag_d [new_net u_reg_bridge.xfer_tag_next]
gate sg13g2_a21o_1 u_reg_bridge.eco_c_request_fresh_n_next $bridge_x $bridge_y \
  [list A1 $reg_req A2 $fresh_n_q B1 $issue X $fresh_d]
gate sg13g2_nor2_1 u_reg_bridge.eco_c_tag_load $bridge_x $bridge_y \
  [list A $request_q B $fresh_n_q Y $tag_load]
gate sg13g2_inv_1 u_reg_bridge.eco_c_kept_synced_n $bridge_x $bridge_y \
  [list A $kept_2_q Y $kept_n]
gate sg13g2_mux2_1 u_reg_bridge.eco_c_xfer_tag_next $bridge_x $bridge_y \
  [list A0 $tag_q A1 $kept_n S $tag_load X $tag_d]
connect $fresh_n D $fresh_d
connect $tag D $tag_d
connect $kept_1 D $kept_q
connect $kept_2 D $kept_1_q
foreach flop [list $fresh_n $tag $kept_1 $kept_2] {
  connect $flop RESET_B $pixel_released
}

# REGISTER FILE LOGIC
# The tag is captured with the command, the kept tag and its valid bit load
# on access, and a write is made only when it is not a repeat.
set cmd_tag_d [new_net u_regs.command_tag_next]
set kept_d [new_net u_regs.kept_tag_next]
set kept_ok_d [new_net u_regs.kept_valid_next]
set tag_equal [new_net u_regs.tag_equal]
set repeat_n [new_net u_regs.repeat_access_n]
set write_we [new_net u_regs.write_we]
gate sg13g2_mux2_1 u_regs.eco_c_command_tag_next $regs_x $regs_y \
  [list A0 $cmd_tag_q A1 $tag_q S $start X $cmd_tag_d]
gate sg13g2_mux2_1 u_regs.eco_c_kept_tag_next $regs_x $regs_y \
  [list A0 $cmd_tag_q A1 $kept_q S $access_n X $kept_d]
gate sg13g2_nand2b_1 u_regs.eco_c_kept_valid_next $regs_x $regs_y \
  [list A_N $kept_ok_q B $access_n Y $kept_ok_d]
gate sg13g2_xnor2_1 u_regs.eco_c_tag_equal $regs_x $regs_y \
  [list A $cmd_tag_q B $kept_q Y $tag_equal]
gate sg13g2_nand2_1 u_regs.eco_c_repeat_access_n $regs_x $regs_y \
  [list A $kept_ok_q B $tag_equal Y $repeat_n]
gate sg13g2_and2_1 u_regs.eco_c_write_we $regs_x $regs_y \
  [list A $command_we B $repeat_n X $write_we]
foreach iterm $write_pins {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $write_we
}
connect $cmd_tag D $cmd_tag_d
connect $kept_tag D $kept_d
connect $kept_ok D $kept_ok_d
connect $cmd_tag RESET_B $tie_high
connect $kept_tag RESET_B $regs_reset
connect $kept_ok RESET_B $regs_reset

# PLACEMENT
# Each new cell starts at the middle of the cells within reach of its
# module's anchor (the bridge's request register, the register file's access
# register) that it connects to through nets of a few pins, so that a cell
# on the crossing stays on its own side.  The legalizer then moves only new
# cells.
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
set new_names {}
foreach inst $added {
  lappend new_names [$inst getName]
}
foreach round {1 2} {
  foreach inst $added {
    if {[string match u_reg_bridge.* [$inst getName]]} {
      set anchor $request_reg
    } else {
      set anchor $access_reg
    }
    lassign [$anchor getLocation] anchor_x anchor_y
    set xs [list $anchor_x]
    set ys [list $anchor_y]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 5} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || ($round == 1 && [$cell getName] in $new_names)
            || [distance $cell $anchor_x $anchor_y] > $reach} {
          continue
        }
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "Placed %s (%s) at %.2f %.2f um" [$inst getName] [master_of $inst] [microns $x] [microns $y]]
}

# CLOCKS
# Each new register hangs on the nearest leaf of its clock tree that stays
# within the fanout limit.
# A leaf drives register clock pins only.  Some nets named as leaves are
# upper taps that drive buffers and clock gates, and a register there would
# be clocked ahead of the rest.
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

set leaves [dict create]
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && [register_leaf $net]} {
    dict set leaves [$net getName] [list $net [driver $net] [llength [loads $net]]]
  }
}
proc hang_on_leaf {flop domain} {
  set best ""
  dict for {name leaf} $::leaves {
    lassign $leaf net buffer sinks
    if {![string match $domain $name] || $sinks >= $::max_fanout} {
      continue
    }
    lassign [$flop getLocation] x y
    set span [distance $buffer $x $y]
    if {$best eq "" || $span < [lindex $best 1]} {
      set best [list $name $span]
    }
  }
  if {$best eq ""} {
    error "no leaf of $domain can take [$flop getName]"
  }
  lassign [dict get $::leaves [lindex $best 0]] net buffer sinks
  connect $flop CLK $net
  dict set ::leaves [lindex $best 0] [list $net $buffer [expr {$sinks + 1}]]
  puts [format "%s on %s, %.1f um from its buffer" [$flop getName] [lindex $best 0] [microns [lindex $best 1]]]
}

set cfg_leaf [pin_net $request_reg CLK]
set pix_leaf [pin_net $access_reg CLK]
regsub {^clknet_leaf_\d+_} [$cfg_leaf getName] {clknet_leaf_*_} cfg_leaves
regsub {^clknet_leaf_\d+_} [$pix_leaf getName] {clknet_leaf_*_} pix_leaves
foreach flop [list $fresh_n $tag $kept_1 $kept_2] {
  hang_on_leaf $flop $cfg_leaves
}
foreach flop [list $cmd_tag $kept_tag $kept_ok] {
  hang_on_leaf $flop $pix_leaves
}

# SCAN
# The bridge's registers follow a cfg_clk register, behind the lockup latch,
# and the register file's follow the access register among the pix_clk
# registers of the same chain.  A chain link is a Q net that reaches the
# next register's SCD pin directly.
proc chain_next {flop} {
  set found {}
  foreach iterm [loads [pin_net $flop Q]] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "[$flop getName] has [llength $found] chain links on its Q net"
  }
  return [lindex $found 0]
}

proc stitch {after flops clock} {
  set link [chain_next $after]
  set next [$link getInst]
  if {[$next findITerm CLK] eq "NULL" || ![string match $clock [[pin_net $next CLK] getName]]} {
    error "[$next getName] after [$after getName] is not a register on $clock"
  }
  set previous $after
  foreach flop $flops {
    connect $flop SCD [pin_net $previous Q]
    set previous $flop
  }
  connect $next SCD [pin_net $previous Q]
  puts "Stitched between [$after getName] and [$next getName]: [llength $flops] registers"
}

stitch $request_reg [list $fresh_n $tag $kept_1 $kept_2] $cfg_leaves
stitch $access_reg [list $cmd_tag $kept_tag $kept_ok] $pix_leaves

# Scan enable from the nearest register whose branch has room
proc scan_enable {flop} {
  lassign [$flop getLocation] x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[master_of $inst] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} || $inst in $::added} {
      continue
    }
    set net [pin_net $inst SCE]
    if {[llength [loads $net]] >= $::max_fanout} {
      continue
    }
    if {$best eq "" || [distance $inst $x $y] < [lindex $best 1]} {
      set best [list $net [distance $inst $x $y]]
    }
  }
  if {$best eq ""} {
    error "no scan enable branch can take [$flop getName]"
  }
  connect $flop SCE [lindex $best 0]
}
foreach flop [list $fresh_n $tag $kept_1 $kept_2 $cmd_tag $kept_tag $kept_ok] {
  scan_enable $flop
}

# Every pin of a new cell is connected
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      error "[$inst getName] [[$iterm getMTerm] getName] is not connected"
    }
  }
}
global_connect

# TOUCHED NETS
# Nets that gained or lost a pin lose their wires and are routed again.
# All others keep B's wires.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_c_patch_congestion.rpt
puts "Cells added by the patch: [llength $added]"
puts "Nets to route again: [dict size $touched]"
set listing [open [stage_file 1_patch nets] w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing

save_stage 1_patch
