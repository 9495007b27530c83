source flow/common.tcl

set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
file mkdir $handoff
read_libraries
read_db [stage_file 6_final odb]

# ABSTRACT
# Every layer that the block uses is closed over the whole outline, so the
# chip routes across it on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers [file join $handoff $design.lef]

# NETLIST
write_verilog -remove_cells $::env(FILL_CELLS) [file join $handoff $design.v]

# CONSTRAINTS
# The port delays take their reference pin from the clock arrivals at both
# corners, as in the final stage.  The driving cells are written without
# their library, so that every corner takes its own sg13g2_buf_4.
read_spef -corner slow [stage_file 6_final_rc_max spef]
read_spef -corner fast [stage_file 6_final_rc_min spef]
set ::clock_tree_built 1
read_constraints
set sdc [file join $handoff $design.sdc]
write_sdc $sdc
set file [open $sdc]
set text [read $file]
close $file
set text [regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell }]
set file [open $sdc w]
puts -nonewline $file $text
close $file
