# SETTINGS
# Each check names the netlist or layout that it reads in a variable of its
# own, and CHECK_LAYOUT sets them all at once.
CHECKS_DIR    ?= build/checks
CHECK_LAYOUT  ?= $(RESULTS_DIR)/6_final
CHECK_THREADS ?= 4
CHECK_DESIGN  ?= design.json
TIMER         ?= openroad -no_init -no_splash -exit

.PHONY: checks scan-sim scan-bench xcheck xcheck-bench hold-share b-readiness utilization power-sources power-check \
        frozen-compare checks-b b-limits checks-grade grade-utilization floorplan-compare spare-distance

checks: scan-sim xcheck hold-share b-readiness utilization power-check

# SCAN SHIFT
# The simulator runs of scan-sim and xcheck are in tools/sim.mk.
SCAN_NETLIST ?= $(CHECK_LAYOUT).v
SCAN_REPORT  ?= $(RESULTS_DIR)/logs/3_2_scan_chains.log
SCAN_DIR     ?= $(CHECKS_DIR)/scan

scan-sim: scan-bench

# Spare flops that an ECO stitched into a chain
SPARE_SCANNED ?=

scan-bench:
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_bench.py --design $(CHECK_DESIGN) --netlist $(SCAN_NETLIST) \
	  --report $(SCAN_REPORT) --leave-out '$(SPARE_PREFIX)' --add-back $(SPARE_SCANNED) --output $(SCAN_DIR)/scan_tb.sv

# UNKNOWN OUTPUTS AFTER RESET
XCHECK_FILES ?= $(RTL_FILES)
XCHECK_DIR   ?= $(CHECKS_DIR)/xcheck

xcheck: xcheck-bench

xcheck-bench:
	@mkdir -p $(XCHECK_DIR)
	$(PYTHON) scripts/xcheck_bench.py --design $(CHECK_DESIGN) --output $(XCHECK_DIR)/xcheck_tb.sv $(XCHECK_FILES)

# HOLD-BUFFER SHARE
HOLD_DEF ?= $(CHECK_LAYOUT).def

hold-share:
	$(PYTHON) scripts/hold_share.py $(HOLD_DEF)

# B READINESS
# B raises hold uncertainty in every mode, so each mode's constraints get a
# timing session of their own, and the endpoints are counted once over all.
# Parasitics are two SPEF files, slow then fast: those that the flow writes
# beside the DEF, which always match it, or else those of a whole sign-off
# run.  READINESS_PARASITICS=placement estimates them on a layout that is not
# routed yet, and the counts are then only a trend.
READINESS_DEF             ?= $(CHECK_LAYOUT).def
READINESS_SDC             ?= constraints/regulus_ht_func.sdc constraints/regulus_ht_shift.sdc
READINESS_SPEF_DIR        ?= build/signoff/$(DESIGN_NAME)/parasitics
READINESS_FLOW_SPEF        = $(wildcard $(basename $(READINESS_DEF))_rc_max.spef) \
                             $(wildcard $(basename $(READINESS_DEF))_rc_min.spef)
READINESS_SIGNOFF_SPEF     = $(firstword $(wildcard $(READINESS_SPEF_DIR)/*slow*.spef)) \
                             $(firstword $(wildcard $(READINESS_SPEF_DIR)/*fast*.spef))
READINESS_PARASITICS      ?= $(or $(strip $(READINESS_FLOW_SPEF)),$(strip $(READINESS_SIGNOFF_SPEF)))
READINESS_HOLD_MARGIN     ?= 0.020
READINESS_TRANSITION_LOW  ?= 1.0
READINESS_TRANSITION_HIGH ?= 1.5
READINESS_CELL_LIMIT      ?= 1000
READINESS_DIR             ?= $(CHECKS_DIR)/readiness

b-readiness:
	@mkdir -p $(READINESS_DIR)
	@for sdc in $(READINESS_SDC); do \
	  mode=$$(basename $$sdc .sdc); \
	  echo "Timing $(READINESS_DEF) with $$sdc"; \
	  READINESS_DEF=$(READINESS_DEF) READINESS_SDC=$$sdc READINESS_OUTPUT=$(READINESS_DIR)/$$mode \
	  READINESS_PARASITICS="$(strip $(READINESS_PARASITICS))" READINESS_HOLD_MARGIN=$(READINESS_HOLD_MARGIN) \
	  READINESS_TRANSITION_LOW=$(READINESS_TRANSITION_LOW) READINESS_THREADS=$(CHECK_THREADS) \
	    $(TIMER) scripts/b_readiness.tcl > $(READINESS_DIR)/$$mode.log 2>&1 \
	    || { tail -n 25 $(READINESS_DIR)/$$mode.log; exit 1; }; \
	  sed -n '/^parasitics:/,$$p' $(READINESS_DIR)/$$mode.log; \
	done
	$(PYTHON) scripts/b_readiness.py --hold-margin $(READINESS_HOLD_MARGIN) --limit $(READINESS_CELL_LIMIT) \
	  --transition-low $(READINESS_TRANSITION_LOW) --transition-high $(READINESS_TRANSITION_HIGH) \
	  $(foreach sdc,$(READINESS_SDC),$(READINESS_DIR)/$(basename $(notdir $(sdc))))

# UTILIZATION
UTILIZATION_PLAN_DEF  ?= $(RESULTS_DIR)/3_1_place_global.def
UTILIZATION_FINAL_DEF ?= $(CHECK_LAYOUT).def

utilization:
	$(PYTHON) scripts/utilization.py $(UTILIZATION_PLAN_DEF) $(UTILIZATION_FINAL_DEF)

# SPARE CELLS
# Distance from each register of the groups in SPARE_REGISTERS (--registers
# NAME PATTERN ...) to the nearest spare of each kind in SPARE_CELLS.
SPARE_DEF       ?= $(CHECK_LAYOUT).def
SPARE_REGISTERS ?=
SPARE_REPORT    ?= $(CHECKS_DIR)/spares/distance.tsv

spare-distance:
	$(PYTHON) scripts/spare_distance.py $(SPARE_DEF) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --cells $(SPARE_CELLS) --prefix $(SPARE_PREFIX) $(SPARE_REGISTERS) --report $(SPARE_REPORT)

# POWER SOURCES
# The sign-off configuration's [power] sources are the crossings of the
# chip's TopMetal2 straps with the block's TopMetal1 straps.  power-sources
# writes them from the final DEF, and power-check fails where they differ.
POWER_DEF    ?= $(CHECK_LAYOUT).def
SIGNOFF_TOML ?= signoff/$(DESIGN_NAME).toml

power-sources:
	$(PYTHON) scripts/power_sources.py $(POWER_DEF) $(SIGNOFF_TOML)

power-check:
	$(PYTHON) scripts/power_sources.py $(POWER_DEF) $(SIGNOFF_TOML) --check

# REVISION B
# checks-b runs the same checks on B's final layout. B has no scan stitching
# or global placement of its own, so the chain lengths and the plan's basis
# of utilization come from A. The four-state check takes B's final netlist,
# because B shares A's RTL. b-limits takes the place of b-readiness and
# fails on any hold endpoint below zero slack under B's constraints (60 ps
# of uncertainty) and on any net above 1.0 ns at slow.
B_RESULTS_DIR  ?= build/flow_b
B_LAYOUT       ?= $(B_RESULTS_DIR)/6_final
B_CHECKS_DIR   ?= $(CHECKS_DIR)_b
B_SDC          ?= constraints/$(DESIGN_NAME)_b_func.sdc constraints/$(DESIGN_NAME)_b_shift.sdc
B_SIGNOFF_TOML ?= signoff/$(DESIGN_NAME)_b.toml
B_SPEF_DIR     ?= build/signoff/$(DESIGN_NAME)_b/parasitics

checks-b:
	@test -s $(B_LAYOUT).def && test -s $(B_LAYOUT).v || { echo "No layout of B at $(B_LAYOUT)"; exit 1; }
	$(MAKE) --no-print-directory -k scan-sim xcheck hold-share b-limits utilization power-check frozen-compare \
	  CHECK_LAYOUT=$(B_LAYOUT) CHECKS_DIR=$(B_CHECKS_DIR) XCHECK_FILES=$(B_LAYOUT).v \
	  SIGNOFF_TOML=$(B_SIGNOFF_TOML) READINESS_SDC="$(B_SDC)" READINESS_SPEF_DIR=$(B_SPEF_DIR)

# The readiness scripts count misses against a limit of none here, so
# their estimate reads as the number of B's hold endpoints and nets that
# miss. The upper transition bound is set out of reach so that every net
# above 1.0 ns counts.
b-limits: READINESS_HOLD_MARGIN = 0.0
b-limits: READINESS_TRANSITION_LOW = 1.0
b-limits: READINESS_TRANSITION_HIGH = 100.0
b-limits: READINESS_CELL_LIMIT = 0
b-limits: READINESS_DIR = $(CHECKS_DIR)/limits
b-limits: b-readiness

# FROZEN PARTS OF B
# Sign-off's [frozen] table holds B's logic, clock tree, pins and TopMetal1
# to A's, but the ECO moves cells and routes on Metal5, so placement and
# Metal5 can't be kept whole there. This compares the frozen parts of them:
# every macro's place and orientation, every register's master and place,
# and the supply straps and their vias on Metal5 and TopMetal1.
FROZEN_START ?= $(RESULTS_DIR)/6_final.def
FROZEN_FINAL ?= $(B_LAYOUT).def

frozen-compare:
	$(PYTHON) scripts/frozen_compare.py $(FROZEN_START) $(FROZEN_FINAL) \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --liberty $(SLOW_LIB_FILES)

# 130 MHZ GRADE
# checks-grade runs from A's settings and points every check at the grade's
# layout, so that A's final DEF stays at hand for floorplan-compare. The
# grade has its own scan stitching and global placement, and it is built to
# B's limits, so b-limits takes the place of b-readiness with the grade's
# constraints.
GRADE_RESULTS_DIR  ?= build/flow_130
GRADE_LAYOUT       ?= $(GRADE_RESULTS_DIR)/6_final
GRADE_CHECKS_DIR   ?= build/checks_130
GRADE_DESIGN       ?= design_130.json
GRADE_SDC          ?= constraints/$(DESIGN_NAME)_130_func.sdc constraints/$(DESIGN_NAME)_130_shift.sdc
GRADE_SIGNOFF_TOML ?= signoff/$(DESIGN_NAME)_130.toml
GRADE_SPEF_DIR     ?= build/signoff/$(DESIGN_NAME)_130/parasitics

checks-grade:
	@test -s $(GRADE_LAYOUT).def && test -s $(GRADE_LAYOUT).v || { echo "No layout of the grade at $(GRADE_LAYOUT)"; exit 1; }
	$(MAKE) --no-print-directory -k scan-sim xcheck hold-share b-limits grade-utilization power-check floorplan-compare \
	  CHECK_LAYOUT=$(GRADE_LAYOUT) CHECKS_DIR=$(GRADE_CHECKS_DIR) CHECK_DESIGN=$(GRADE_DESIGN) \
	  SCAN_REPORT=$(GRADE_RESULTS_DIR)/logs/3_2_scan_chains.log XCHECK_FILES=$(GRADE_LAYOUT).v \
	  UTILIZATION_PLAN_DEF=$(GRADE_RESULTS_DIR)/3_1_place_global.def \
	  UTILIZATION_A_PLAN_DEF=$(UTILIZATION_A_PLAN_DEF) UTILIZATION_A_FINAL_DEF=$(UTILIZATION_A_FINAL_DEF) \
	  SIGNOFF_TOML=$(GRADE_SIGNOFF_TOML) READINESS_SDC="$(GRADE_SDC)" READINESS_SPEF_DIR=$(GRADE_SPEF_DIR) \
	  FLOORPLAN_A=$(FLOORPLAN_A) FLOORPLAN_GRADE=$(GRADE_LAYOUT).def

# The grade fills A's slot, so its utilization is reported beside A's,
# whose own run is kept in a log and only its figures are shown.
UTILIZATION_A_PLAN_DEF  ?= $(RESULTS_DIR)/3_1_place_global.def
UTILIZATION_A_FINAL_DEF ?= $(RESULTS_DIR)/6_final.def

grade-utilization: utilization
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/utilization.py $(UTILIZATION_A_PLAN_DEF) $(UTILIZATION_A_FINAL_DEF) \
	  > $(CHECKS_DIR)/utilization_a.log 2>&1 || { cat $(CHECKS_DIR)/utilization_a.log; exit 1; }
	@echo "A, for comparison: $(UTILIZATION_A_PLAN_DEF) and $(UTILIZATION_A_FINAL_DEF)"
	@sed -n 's/^FIGURE /A: /p' $(CHECKS_DIR)/utilization_a.log

# FLOORPLAN OF THE GRADE
# The grade is a drop-in for A's slot, so its outline, rows and tracks,
# macros, signal pins and their order, and the grid on Metal5 and TopMetal1
# with the supply pins must be A's. Cells, signal routing and the lower
# rails are its own.
FLOORPLAN_A     ?= $(RESULTS_DIR)/6_final.def
FLOORPLAN_GRADE ?= $(GRADE_LAYOUT).def

floorplan-compare:
	$(PYTHON) scripts/floorplan_compare.py $(FLOORPLAN_A) $(FLOORPLAN_GRADE) --lef $(SC_LEF) $(ADDITIONAL_LEFS)
