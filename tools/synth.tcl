# INPUTS
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $env(SYNTH_SRAM)

# RUN
set_thread_count 8

# LIBRARIES
# Slow corner; the macro's view comes last because the first file sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/${sram}.lef

# CELL CHOICE
# The library already bars fill, decap, the antenna diode, the bus keeper and both clock gates.
# The clock-gate wrapper places sg13g2_slgcp_1 by name, so that one is freed again, and no
# gates are inferred. Scan flops are kept for the scan swap after the floorplan.
set_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf*}
unset_dont_use sg13g2_slgcp_1

# REGISTERS
# Registers keep their RTL names and polarity and are never merged, so that sign-off can
# pair every one of them with the RTL.
set_reset_inputs {pix_rst_n cfg_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HIERARCHY
# Each module is built where it stands, in the timing of the whole design, and the flat
# netlist names every cell after its instance path, which the floorplan queries by.
set_keep_hierarchy -all -in_place

# DESIGN
read_rtl -top regulus_ht {*}$rtl_files
# The constraints source the sign-off procedures for their port budgets.
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/regulus_ht.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
report_check_types > $out_dir/checks.txt

# SUMMARY
# Macros, buffers and tie cells are left out of the logic count, as the sign-off size check does.
set cells [get_cells *]
set logic_cells 0
set registers 0
set cell_area 0.0
set macro_area 0.0
foreach cell $cells {
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[get_property $cell is_buffer] || [string match sg13g2_tie* [get_property $cell ref_name]]} {
        continue
    }
    incr logic_cells
}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        incr registers
    }
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "cells           %d" [llength $cells]]
puts $summary [format "logic_cells     %d" $logic_cells]
puts $summary [format "registers       %d" $registers]
puts $summary [format "cell_area_um2   %.0f" $cell_area]
puts $summary [format "macro_area_um2  %.0f" $macro_area]
puts $summary [format "worst_setup_ns  %.3f" [worst_slack -max]]
close $summary
