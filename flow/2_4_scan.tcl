source flow/common.tcl
load_stage 2_3_pins

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# FLOP SWAP
# The scan twin has two more pins, which the database refuses to swap in
# place, so each flop is made anew under its own name and wired as before.
# Its scan enable joins the scan_en port, and the scan data input stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists scan_twin($master)]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[set net [$iterm getNet]] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_twin($master)] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped"

foreach inst [$block getInsts] {
  if {[info exists scan_twin([[$inst getMaster] getName])]} {
    error "Flop [$inst getName] is still a plain flop"
  }
}

lassign [plan_areas] cell_area macro_area
puts [format "Standard-cell area with scan: %.0f um2" $cell_area]

save_stage 2_4_scan
