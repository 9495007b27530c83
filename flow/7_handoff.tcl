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
