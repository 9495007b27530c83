source flow/common.tcl
load_stage 2_5_grid

set block [ord::get_db_block]
set core [$block getCoreArea]

# READ DATA NETS
# Read data goes from each macro pin straight into its capture flop.  The
# macro's Liberty gives the data outputs a capacitance limit of 6.4e-14 pF,
# which no net can meet, so repairs would put a buffer into every read path.
# Those nets are kept as synthesis wrote them.
foreach inst [find_macros] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# LINE-BUFFER CONTROLLER
# Where CONTROLLER_CLUSTER is set, the cells that launch the half-cycle bank
# inputs get a region of their own at the core's middle across the band, so
# that their wires to the banks of both sides are alike in length.  The
# loop's region, made after it, overlaps it and leaves its cells out.
if {[info exists ::env(CONTROLLER_CLUSTER)] && $::env(CONTROLLER_CLUSTER) ne ""} {
  set controller {}
  set controller_area 0.0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL"} {
      continue
    }
    foreach pattern $::env(CONTROLLER_CLUSTER) {
      if {[string match $pattern [$inst getName]]} {
        lappend controller $inst
        set controller_area [expr {$controller_area + [master_area [$inst getMaster]]}]
        break
      }
    }
  }
  if {[llength $controller] == 0} {
    error "No instance matches the controller patterns $::env(CONTROLLER_CLUSTER)"
  }
  lassign [logic_band] controller_y0 controller_y1
  set controller_halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set controller_y0 [expr {$controller_y0 + $controller_halo}]
  set controller_y1 [expr {$controller_y1 - $controller_halo}]
  set controller_width [expr {$controller_area / ($::env(CONTROLLER_DENSITY) * [microns [expr {$controller_y1 - $controller_y0}]])}]
  set controller_half [expr {round($controller_width / 2.0 * [$block getDbUnitsPerMicron])}]
  set controller_region [odb::dbRegion_create $block line_buffer_controller]
  $controller_region setRegionType INCLUSIVE
  odb::dbBox_create $controller_region [expr {[$core xCenter] - $controller_half}] $controller_y0 \
    [expr {[$core xCenter] + $controller_half}] $controller_y1
  foreach inst $controller {
    $controller_region addInst $inst
  }
  puts [format "Line-buffer controller: %d cells, %.0f um2, region %.1f um wide" \
    [llength $controller] $controller_area $controller_width]
}

# LOOP CLUSTER
# The distance units and the select form the loop, which must stay tight, so
# they share one region at the middle of the core.  It spans the band
# between the strips, or the whole height of the center channel where
# LOOP_SPAN is channel, and its width gives the cluster the density
# LOOP_DENSITY.
set cluster {}
set cluster_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getRegion] ne "NULL"} {
    continue
  }
  foreach pattern $::env(LOOP_CLUSTER) {
    if {[string match $pattern $name]} {
      lappend cluster $inst
      set cluster_area [expr {$cluster_area + [master_area [$inst getMaster]]}]
      break
    }
  }
}
if {[llength $cluster] == 0} {
  error "No instance matches the loop cluster patterns $::env(LOOP_CLUSTER)"
}

if {$::env(LOOP_SPAN) eq "channel"} {
  set band_y0 [$core yMin]
  set band_y1 [$core yMax]
} else {
  lassign [logic_band] band_y0 band_y1
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set band_y0 [expr {$band_y0 + $halo}]
  set band_y1 [expr {$band_y1 - $halo}]
}
set width [expr {$cluster_area / ($::env(LOOP_DENSITY) * [microns [expr {$band_y1 - $band_y0}]])}]
set half [expr {round($width / 2.0 * [$block getDbUnitsPerMicron])}]

set region [odb::dbRegion_create $block loop_cluster]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xCenter] - $half}] $band_y0 \
  [expr {[$core xCenter] + $half}] $band_y1
foreach inst $cluster {
  $region addInst $inst
}
puts [format "Loop cluster: %d cells, %.0f um2, region %.1f um wide" \
  [llength $cluster] $cluster_area $width]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

lassign [plan_areas] cell_area macro_area
puts [format "Utilization after global placement: %.1f %% (cells %.0f um2, macros %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / [core_area]}] $cell_area $macro_area]

save_stage 3_1_place_global
