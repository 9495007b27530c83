# DESIGN
export DESIGN_NAME  = regulus_ht
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export NETLIST     ?= build/synth/regulus_ht.v
export SDC_FILE    ?= constraints/regulus_ht_func.sdc
export RESULTS_DIR ?= build/flow

# LIBRARIES
export TECH_LEF        = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF          = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export SET_RC_TCL      = $(PLATFORM_DIR)/setRC.tcl
export DONT_USE_CELLS  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# FLOORPLAN
# The outline was sized from the scan netlist at 53 % and 4:1 until RTL
# freeze.  It is now fixed at the figures that the floorplan printed for the
# frozen netlist: die 3,764.88 x 941.22 um (3,543,580 um2), core 3,744.48 x
# 918.54 um.  Clearing DIE_AREA and CORE_AREA sizes the outline again from
# CORE_UTILIZATION and DIE_ASPECT_RATIO.
export CORE_UTILIZATION  = 53
export DIE_ASPECT_RATIO  = 4
export CORE_MARGIN       = 10.08
export DIE_AREA         ?= 0 0 3764.88 941.22
export CORE_AREA        ?= 10.08 11.34 3754.56 929.88
export PLACE_SITE        = CoreSite
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# MACROS
export MACRO_MASTER   = RM_IHPSG13_1P_512x64*
export MACRO_COLUMNS  = 4
export MACRO_GAP      = 5.0
export MACRO_HALO     = 10.0
export MIN_CHANNEL    = 440

# PINS
export IO_PLACER_H   = Metal3
export IO_PLACER_V   = Metal4
export PIN_END_SPACE = 20
# A layout whose signal pins are copied as they stand, or none to place them
export PIN_LAYOUT   ?=

# GRID
# Offset of the first VSS TopMetal1 strap from the core's west edge
export GRID_TOP_OFFSET ?= 18.9

# SCAN
export SCAN_ENABLE         = scan_en
export SCAN_IN             = scan_in
export SCAN_OUT            = scan_out
export SCAN_CHAINS         = 4
export SCAN_TAIL_CLOCK     = cfg_clk
export SCAN_NOT_LAST       = *sync*stage1*
export SCAN_LOCKUP_CELL    = sg13g2_dllrq_1
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI

# SPARE CELLS
# Groups of spare cells go in after scan stitching where SPARE_CELLS lists
# a group's masters, or none where it is empty.  The prefix names them, and
# the stitcher, the scan and clock checks and the tie repair leave it out.
export SPARE_CELLS             ?=
export SPARE_PREFIX            ?= spare_
export SPARE_TIE_CELL_AND_PORT ?= sg13g2_tielo L_LO
export SPARE_CLUSTERS          ?=
export SPARE_GRID_PITCH        ?=

# PLACEMENT
export PORT_BUFFER_CELL  = sg13g2_buf_1
export PLACE_DENSITY     = 0.45
export LOOP_CLUSTER      = *u_distance_unit* *u_select*
export LOOP_SEED         = *u_select*
export LOOP_DENSITY      = 0.40
# The loop's region spans the band between the strips, or the channel's height
export LOOP_SPAN        ?= band
export SETUP_WNS_LIMIT   = -0.43
# Reset pins split off the reset net before repair, or none
export RESET_BRANCH_PINS ?=
export RESET_BRANCH_CELL ?= sg13g2_buf_16
export RESET_BRANCH_REACH ?= 200
# Clock gates put at the centroid of their registers, or none
export GATE_AT_CENTROID ?=

# CLOCK TREE
# Distances in um, times in ns at the slow corner
export PIN_EDGE_REACH      = 100
export CLOCK_TRUNK_PORT    = pix_clk
export CLOCK_TRUNK_CELL    = sg13g2_buf_8
export CLOCK_TRUNK_SPACING = 320
export CTS_CLUSTER_SIZE    = 8
export CTS_MAX_SKEW        = 0.3
export CTS_MAX_SLEW        = 0.12
export BALANCE_CLOCK       = cfg_clk
export BALANCE_CELL        = sg13g2_buf_2
# Lead of each SRAM clock pin over its capture registers, or none
export SRAM_CLOCK_LEAD    ?=
# Whether the latest clock groups are balanced first, or in netlist order
export BALANCE_LATEST_FIRST ?=

# TIMING REPAIR
export SHIFT_SDC_FILE  = constraints/regulus_ht_shift.sdc
export TEST_PORTS      = scan_en test_mode
export TIE_CELLS       = sg13g2_tiehi sg13g2_tielo
export MAX_WIRE_LENGTH = 1000
# Slew margin in percent of the 1.5 ns limit, which keeps edges under 1.0 ns
export SLEW_MARGIN     = 33
export TEST_PORT_SLEW_MARGIN ?= $(SLEW_MARGIN)
export SETUP_MARGIN    = 0.2
# Hold margin over the 40 ps of uncertainty, which also covers the B stepping's 60 ps
export HOLD_MARGIN     = 0.06

# ROUTING
# Global-route capacity held back on each layer, in pairs of layer and share
export ROUTING_ADJUSTMENT = Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.1
export ANTENNA_CELL       = sg13g2_antennanp
export ANTENNA_MARGIN     = 10
export FILL_CELLS         = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# SIGN-OFF VIEWS
# Capacitance scale of the slow and the fast corner on the kit's nominal rules
export RCX_RULES        = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RC_CORNER_SCALES = rc_max 1.12 rc_min 0.88
export GDS_TECH_FILE    = $(PLATFORM_DIR)/sg13g2.lyt
export GDS_CELL_FILES   = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                          $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
