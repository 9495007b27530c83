# 130 MHZ GRADE
# A's floorplan, stages and settings, unless set again below.
include flow/config.mk

GRADE_DESIGN := design_130.json
CHECK_DESIGN := $(GRADE_DESIGN)
RTL_FILES    := $(shell python3 -c 'import json; print(*json.load(open("$(GRADE_DESIGN)"))["files"])')
SYNTH_DIR    := build/synth_130
SYNTH_SDC    := constraints/regulus_ht_130_func.sdc

# DESIGN
export NETLIST     = $(SYNTH_DIR)/regulus_ht.v
export SDC_FILE    = constraints/regulus_ht_130_func.sdc
export RESULTS_DIR = build/flow_130

# FLOORPLAN
# Outline, macros and grid follow from A's settings. The pins are copied from A's floorplan.
export PIN_LAYOUT = build/flow/2_3_pins.def

# LIBRARIES
export SET_RC_TCL = flow/set_rc_kit_vias.tcl

# PLACEMENT
export SETUP_WNS_LIMIT = -0.3

# RESET BRANCH
# The falling-edge bank enables have half a period for recovery, and sat at
# the end of the full-cycle tree on the first placed run.
export RESET_BRANCH_PINS = u_line_buffer.u_bank_p*_b*.enable_pin*/RESET_B

# CLOCK TREE
# The tree builder kept its cells out of the loop cluster's fence, so the loop's
# leaf buffers stood on its edge, up to 380 um from their registers, and the
# balancing around them left 166 free u_regs flops a level deeper and 0.22 ns late
export CTS_INSIDE_FENCE     = 1
# On the first routed runs the gated branch of g_unit[9]'s squares came 0.32 ns
# late at slow: earlier groups had filled the root net, so the latest found no
# earlier net in reach. The latest groups are balanced first.
export SRAM_CLOCK_LEAD      = 0.2
export BALANCE_LATEST_FIRST = 1
# The routed layout read up to 0.03 ns less SRAM clock lead than the estimates
export SRAM_CLOCK_MARGIN    = 0.05

# TIMING REPAIR
export SHIFT_SDC_FILE = constraints/regulus_ht_130_shift.sdc
# Slew margin in percent of the grade's 1.0 ns limit, and hold margin over its 60 ps of
# uncertainty
export SLEW_MARGIN = 10
export HOLD_MARGIN = 0.04
# scan_en and test_mode get trees of their own after the clock tree, which are sized on the
# global routes. Sign-off read test port edges up to 1.48 times the global-route estimate,
# so they keep 36% of the limit in hand. The reach is in um.
export TEST_PORT_TREE        = 1
export TEST_PORT_TREE_CELL   = sg13g2_buf_4
export TEST_PORT_TRUNK_CELL  = sg13g2_buf_8
export TEST_PORT_TREE_REACH  = 400
export TEST_PORT_SLEW_MARGIN = 36

# REPORTS
# Path groups and clock trees on the parasitics of the grade's sign-off run
CHECKS_DIR          = build/checks_130
PATH_GROUPS_SIGNOFF = build/signoff/regulus_ht_130
CLOCK_SPEF_DIR      = build/signoff/regulus_ht_130/parasitics

# PROOF, PICTURE AND HAND-OFF
EQUIV_DIR      = build/equiv_130
ROUTED_PICTURE = runs/routed_130.png
HANDOFF = build/handoff_130
