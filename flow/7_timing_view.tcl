source flow/common.tcl

# One corner a session.  With several corners loaded, the model of every
# corner takes the slow corner's clock-to-output, which hides hold misses at
# the chip.
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db [stage_file 6_final odb]
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The model would count the driving cell into every arc, the clock ports'
# included, so the functional constraints are read with set_driving_cell
# made void, also in any file that they source.  The chip's own drivers are
# timed against the input capacitances of the model.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

# SUMMARY
foreach clock {pix_clk cfg_clk} {
  puts [format "%s %s mean clock arrival %.3f ns" $corner $clock [mean_clock_arrival $clock]]
}
puts [format "%s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# TIMING MODEL
# The model's checks carry the derates of the constraints, but its delay
# arcs, clock to output and clock tree, are written without them.  The
# integration notes give the derates that the chip applies to them.
write_timing_model -library_name ${design}_$corner [file join $handoff ${design}_$corner.lib]
