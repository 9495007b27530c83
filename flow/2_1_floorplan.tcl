source flow/common.tcl

read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# OUTLINE
lassign [plan_areas] cell_area macro_area
puts [format "Standard cells with scan flops: %.0f um2, macros %.0f um2" $cell_area $macro_area]

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set aspect $::env(DIE_ASPECT_RATIO)

# Rows start on a multiple of the row height from the die's corner, and sites
# on a multiple of the site width, so the margins are rounded up to those.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

if {$::env(DIE_AREA) ne ""} {
  set die $::env(DIE_AREA)
  set core $::env(CORE_AREA)
} else {
  # Die height h from (aspect h - 2 margin_x) (h - 2 margin_y) = core area
  set target [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set b [expr {2.0 * ($margin_x + $aspect * $margin_y)}]
  set c [expr {4.0 * $margin_x * $margin_y - $target}]
  set height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set rows [expr {int(ceil(($height - 2 * $margin_y) / $row_height))}]
  set die_height [expr {$rows * $row_height + 2 * $margin_y}]
  set die_width [expr {$aspect * $die_height}]
  set sites [expr {int(floor(($die_width - 2 * $margin_x) / $site_width))}]
  set die [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
  set core [list [format %.3f $margin_x] [format %.3f $margin_y] \
    [format %.3f [expr {$margin_x + $sites * $site_width}]] \
    [format %.3f [expr {$margin_y + $rows * $row_height}]]]
}
puts "Die area: $die"
puts "Core area: $core"

initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)

# TRACKS
# One x pitch and one y pitch on every signal layer, in step with the sites
# and rows, so that pins of the cells fall on tracks of both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set utilization [expr {100.0 * ($cell_area + $macro_area) / [core_area]}]
puts [format "Utilization (scan netlist and macros over core): %.1f %%" $utilization]

save_stage 2_1_floorplan
