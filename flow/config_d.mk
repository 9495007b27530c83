# DERIVATIVE D
# A's stages and settings, unless set again below.
include flow/config.mk

CHECK_DESIGN := design_d.json
RTL_FILES    := $(shell python3 -c 'import json; print(*json.load(open("$(CHECK_DESIGN)"))["files"])')
SYNTH_DIR    := build/synth_d
SYNTH_SDC    := constraints/regulus_ht_d_func.sdc
SYNTH_SRAM   := RM_IHPSG13_1P_1024x64_c2_bm_bist

# DESIGN
export NETLIST     = $(SYNTH_DIR)/regulus_ht.v
export SDC_FILE    = constraints/regulus_ht_d_func.sdc
export RESULTS_DIR = build/flow_d

# LIBRARIES
# The kit's via resistance, as sign-off reads it
export SET_RC_TCL      = flow/set_rc_kit_vias.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SYNTH_SRAM).lef
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(PLATFORM_DIR)/lib/$(SYNTH_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(PLATFORM_DIR)/lib/$(SYNTH_SRAM)_fast_1p32V_m55C.lib

# FLOORPLAN
# The outline was sized from the scan netlist at 53 % and 4:1, as A's, and
# is fixed at D's RTL freeze at the figures that the floorplan printed:
# die 3,553.20 x 888.30 um (3,156,307.56 um2), core 3,532.80 x 865.62 um.
export DIE_AREA  = 0 0 3553.20 888.30
export CORE_AREA = 10.08 11.34 3542.88 876.96

# MACROS
# Two columns of two 1024x64 SRAMs, flush with the west and east core edges
export MACRO_MASTER  = RM_IHPSG13_1P_1024x64*
export MACRO_COLUMNS = 2
export MIN_CHANNEL   = 1500

# GRID
# With A's offset a VSS TopMetal1 strap straddled the end of the core's
# Metal5 straps at the east column's halo by 0.08 um, too little for a via.
# At this offset every TopMetal1 strap stands at least 5 um clear of the
# Metal5 ends and the macro edges of both columns.
export GRID_TOP_OFFSET = 8.7

# PINS
# The pixel and drop pins stand over the middle of the wide channel
export PIN_SPAN = 600

# PLACEMENT
# The band beside each column is under 200 um high, so the loop's region
# spans the channel's height instead.  The line-buffer controller's
# address registers, bank requests and address mux, and the weighting
# stage that holds the write data, share the region, because from the
# channel's east end their half-cycle wires to bank 0 were over 2 mm long.
# A region of their own at the core's middle gained the half-cycle group
# nothing and cost the loop 0.39 ns (layout d-2), so they stay here.
export LOOP_SPAN    = channel
export LOOP_CLUSTER = *u_distance_unit* *u_select* u_weighting.* \
                      u_line_buffer._* u_line_buffer.read_* u_line_buffer.write_* u_line_buffer.bank_*

# SPARE CELLS
# Each group holds what a fix of control logic takes, with DR18's and DR30's
# fixes as the model.  The kinds that DR18's fix used and the group lacks
# (A21O, NAND2B, AND2, XNOR2) are each one of its gates with an inverter.
# The bridge and the register file's port get seven groups, as many flops
# as DR18's fix took there.
export SPARE_CELLS = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand3_1 sg13g2_nor2_1 sg13g2_nor2_1 \
                     sg13g2_nor3_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_1 \
                     sg13g2_dlygate4sd3_1 sg13g2_sdfrbpq_1
export SPARE_CLUSTERS = \
  bridge 4 {u_reg_bridge.*} \
  register_file 3 {u_regs.access* u_regs.ack* u_regs.command_* u_regs.kept_* u_regs.rdata_hold* \
                   u_regs.u_request_sync.* u_regs.apply_* u_regs.staging_locked*} \
  controller 4 {u_line_buffer.* !u_line_buffer.u_bank_*} \
  select 3 {u_select.*} \
  input_stage 3 {u_input_stage.dropping* u_input_stage.page_running* u_input_stage.skid_count* \
                 u_input_stage.pix_in_ready* u_input_stage.count_* u_input_stage.base_valid* \
                 u_input_stage.base_sof* u_input_stage.base_first* u_input_stage.base_last*}
export SPARE_GRID_PITCH = 260

# RESET BRANCH
export RESET_BRANCH_PINS = u_line_buffer.u_bank_p*_b*.enable_pin*/RESET_B

# CLOCK TREE
export CTS_INSIDE_FENCE     = 1
export BALANCE_LATEST_FIRST = 1
# The 1024x64's read access is 0.9 ns longer than the 512x64's at slow, so
# each SRAM clock pin leads its capture registers.
export SRAM_CLOCK_LEAD      = 0.3
export SRAM_CLOCK_MARGIN    = 0.05

# TIMING REPAIR
export SHIFT_SDC_FILE = constraints/regulus_ht_d_shift.sdc
# Slew margin in percent of the 1.0 ns limit, and hold margin over the 60 ps
# of uncertainty
export SLEW_MARGIN = 10
export HOLD_MARGIN = 0.04
# scan_en and test_mode get trees of their own after the clock tree
export TEST_PORT_TREE        = 1
export TEST_PORT_TREE_CELL   = sg13g2_buf_4
export TEST_PORT_TRUNK_CELL  = sg13g2_buf_8
export TEST_PORT_TREE_REACH  = 400
export TEST_PORT_SLEW_MARGIN = 36

# SIGN-OFF VIEWS
export GDS_CELL_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                        $(PLATFORM_DIR)/gds/$(SYNTH_SRAM).gds

# REPORTS
CHECKS_DIR          = build/checks_d
PATH_GROUPS_SIGNOFF = build/signoff/regulus_ht_d
CLOCK_SPEF_DIR      = build/signoff/regulus_ht_d/parasitics

# PROOF, PICTURE AND HAND-OFF
EQUIV_DIR      = build/equiv_d
ROUTED_PICTURE = runs/routed_d.png
export PICTURE_WIRES      = 0
export PICTURE_BANKS      = u_line_buffer.u_bank_*
export PICTURE_CONTROLLER = u_line_buffer._* u_line_buffer.read_* u_line_buffer.write_* u_line_buffer.bank_*
export PICTURE_SPARES     = $(SPARE_PREFIX)*
HANDOFF        = build/handoff_d
SIGNOFF_TOML        = signoff/regulus_ht_d.toml
TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(PLATFORM_DIR)/lib/$(SYNTH_SRAM)_typ_1p20V_25C.lib
