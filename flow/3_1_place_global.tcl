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
