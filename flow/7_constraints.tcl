source flow/common.tcl

set mode $::env(VIEW_MODE)
read_libraries
read_db [stage_file 6_final odb]

# PORT DELAYS
# The port delays take their reference pin from the clock arrivals at both
# corners, as in the final stage, with the parasitics of the views.
read_spef -corner slow $::env(VIEW_SPEF_SLOW)
read_spef -corner fast $::env(VIEW_SPEF_FAST)
set ::clock_tree_built 1
read_constraints

# WRITTEN CONSTRAINTS
# The driving cells are written without their library, so that every corner
# takes its own sg13g2_buf_4.
set sdc [file join $::env(HANDOFF_DIR) $::env(DESIGN_NAME)_$mode.sdc]
write_sdc $sdc
set file [open $sdc]
set text [read $file]
close $file
set text [regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell }]
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts [format "%s constraints: setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" $mode \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
