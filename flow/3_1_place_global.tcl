source flow/common.tcl
load_stage 2_5_grid

set block [ord::get_db_block]
set core [$block getCoreArea]

# READ DATA NETS
# Unplaced, every read data net is within the SRAM's limit and held
# (common.tcl).
estimate_parasitics -placement
hold_read_data_nets 3_1

# REGIONS
# A region centered on the core's middle between two heights, holding every
# cell that matches one of the patterns and stands in no region yet, at the
# given density.
proc center_region {name label patterns density y0 y1} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        set area [expr {$area + [master_area [$inst getMaster]]}]
        break
      }
    }
  }
  if {[llength $cells] == 0} {
    error "No instance matches the $label patterns $patterns"
  }
  set width [expr {$area / ($density * [microns [expr {$y1 - $y0}]])}]
  set half [expr {round($width / 2.0 * [$block getDbUnitsPerMicron])}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$core xCenter] - $half}] $y0 [expr {[$core xCenter] + $half}] $y1
  foreach inst $cells {
    $region addInst $inst
  }
  return [list [llength $cells] $area $width]
}

lassign [logic_band] band_y0 band_y1
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set band_y0 [expr {$band_y0 + $halo}]
set band_y1 [expr {$band_y1 - $halo}]

# LINE-BUFFER CONTROLLER
# Where CONTROLLER_CLUSTER is set, the cells that launch the half-cycle bank
# inputs get a region of their own across the band, so that their wires to
# the banks of both sides are alike in length.  The loop's region, made
# after it, overlaps it and leaves its cells out.
if {[info exists ::env(CONTROLLER_CLUSTER)] && $::env(CONTROLLER_CLUSTER) ne ""} {
  lassign [center_region line_buffer_controller controller $::env(CONTROLLER_CLUSTER) \
    $::env(CONTROLLER_DENSITY) $band_y0 $band_y1] count area width
  puts [format "Line-buffer controller: %d cells, %.0f um2, region %.1f um wide" $count $area $width]
}

# LOOP CLUSTER
# The distance units and the select form the loop, which must stay tight, so
# they share one region at the middle of the core.  It spans the band
# between the strips, or the whole height of the center channel where
# LOOP_SPAN is channel, and its width gives the cluster the density
# LOOP_DENSITY.
if {$::env(LOOP_SPAN) eq "channel"} {
  set loop_y0 [$core yMin]
  set loop_y1 [$core yMax]
} else {
  set loop_y0 $band_y0
  set loop_y1 $band_y1
}
lassign [center_region loop_cluster "loop cluster" $::env(LOOP_CLUSTER) $::env(LOOP_DENSITY) \
  $loop_y0 $loop_y1] count area width
puts [format "Loop cluster: %d cells, %.0f um2, region %.1f um wide" $count $area $width]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

lassign [plan_areas] cell_area macro_area
puts [format "Utilization after global placement: %.1f %% (cells %.0f um2, macros %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / [core_area]}] $cell_area $macro_area]

save_stage 3_1_place_global
