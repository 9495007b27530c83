source flow/common.tcl

# EXTRACTION
# The views take their parasitics from the final DEF read with the kit's LEF,
# as sign-off does.  The flow's database keeps the via resistances of the
# placement estimate, a tenth of the kit's, and with those the clock arrived
# about 70 ps early at the slow corner.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [stage_file 6_final def]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal [file join $::env(VIEW_LOGS) nominal.spef]
write_spef $nominal

# CORNERS
# The slow and fast corners scale the capacitance of the nominal rules by
# the factors of the final stage, in the header's unit.
set file [open $nominal]
set text [read $file]
close $file
set scales [dict create nominal 1 {*}$::env(RC_CORNER_SCALES)]
foreach {corner rc} $::env(VIEW_CORNER_RC) {
  set spef [file join $::env(HANDOFF_DIR) $::env(DESIGN_NAME)_$corner.spef]
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $scales $rc] PF"]
  close $file
  puts "$corner parasitics: $rc, capacitance unit [dict get $scales $rc] pF"
}
file delete $nominal
