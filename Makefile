# Settings of the layout; a grade's own file includes A's and sets its differences
FLOW_CONFIG ?= flow/config.mk
include $(FLOW_CONFIG)

# Equivalence is proved on the netlist of the placed layout
EQUIV_NETLIST = $(RESULTS_DIR)/3_3_place_detail.v

include tools/tools.mk
include tools/sim.mk
include scripts/checks.mk
include handoff.mk
include bench.mk
include layer_compare.mk
-include scripts/timing_reports.mk scripts/clock_reports.mk eco/eco.mk eco/c/c.mk tools/mutants.mk tools/access_checks.mk
-include tools/c_tests.mk tools/c_bench.mk tools/c_proofs.mk scripts/c_checks.mk
-include d/d.mk tools/d_tests.mk tools/d_bench.mk tools/d_proofs.mk tools/d_mutants.mk tools/d_collision.mk
-include d1/d1.mk tools/d1_proofs.mk tools/d1_bench.mk
-include d2/d2.mk
-include tools/d2_bench.mk
-include tools/d2_proofs.mk
-include tools/enable_fall.mk
-include scripts/power_groups.mk
include grade_130.mk

export THREADS
export FLOW_HOME

# The layout stages run on a pinned thread count, since placement and routing
# give other results on another count.
FLOW_THREADS = 4

PYTHON ?= python3
VIEWER ?= openroad
KLAYOUT ?= klayout

RESULTS = $(RESULTS_DIR)
SUMS    = $(RESULTS)/sums
LOGS    = $(RESULTS)/logs

.PHONY: floorplan place cts route final gds picture routed-picture check-floorplan flow-ci signoff clean-flow FORCE
.DELETE_ON_ERROR:

floorplan: $(RESULTS)/2_5_grid.odb

place: $(RESULTS)/3_3_place_detail.odb

cts: $(RESULTS)/4_2_repair.odb

route: $(RESULTS)/5_2_detail_route.odb

final: $(RESULTS)/6_final.odb

gds: $(RESULTS)/6_final.gds

picture: runs/placed.png $(ROUTED_PICTURE)

flow-ci: place check-floorplan

# SETTINGS BY STAGE
# Each stage reruns when its script, the common procedures or one of the
# settings that it reads change content, not merely their dates.
COMMON_VARS           = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES \
                        SET_RC_TCL DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_MASTER
VARS_2_1_floorplan    = DESIGN_NAME CORE_UTILIZATION DIE_ASPECT_RATIO CORE_MARGIN DIE_AREA CORE_AREA \
                        PLACE_SITE
VARS_2_2_macros       = MACRO_COLUMNS MACRO_GAP MACRO_HALO MIN_CHANNEL
VARS_2_3_pins         = IO_PLACER_H IO_PLACER_V PIN_END_SPACE MACRO_HALO PIN_LAYOUT PIN_SPAN
VARS_2_4_scan         = SCAN_ENABLE
VARS_2_5_grid         = GRID_TOP_OFFSET
VARS_3_1_place_global = PLACE_DENSITY LOOP_CLUSTER LOOP_DENSITY LOOP_SPAN CONTROLLER_CLUSTER CONTROLLER_DENSITY \
                        MACRO_HALO
VARS_3_2_scan_chains  = SCAN_IN SCAN_OUT SCAN_CHAINS SCAN_TAIL_CLOCK SCAN_NOT_LAST SCAN_LOCKUP_CELL \
                        TIEHI_CELL_AND_PORT SPARE_CELLS SPARE_PREFIX SPARE_TIE_CELL_AND_PORT SPARE_CLUSTERS \
                        SPARE_GRID_PITCH MACRO_HALO
VARS_3_3_place_detail = SETUP_WNS_LIMIT PORT_BUFFER_CELL RESET_BRANCH_PINS RESET_BRANCH_CELL RESET_BRANCH_REACH \
                        GATE_AT_CENTROID
VARS_4_1_clock_tree   = RCX_RULES PIN_EDGE_REACH MACRO_HALO CLOCK_TRUNK_PORT CLOCK_TRUNK_CELL CLOCK_TRUNK_SPACING CTS_CLUSTER_SIZE \
                        CTS_MAX_SKEW CTS_MAX_SLEW BALANCE_CLOCK BALANCE_CELL SRAM_CLOCK_LEAD BALANCE_LATEST_FIRST SRAM_CLOCK_MARGIN CTS_INSIDE_FENCE \
                        GATE_AT_CENTROID
VARS_4_2_repair       = RCX_RULES SHIFT_SDC_FILE TEST_PORTS TIE_CELLS MAX_WIRE_LENGTH SLEW_MARGIN TEST_PORT_SLEW_MARGIN \
                        SETUP_MARGIN HOLD_MARGIN TEST_PORT_TREE TEST_PORT_TREE_CELL TEST_PORT_TRUNK_CELL TEST_PORT_TREE_REACH \
                        SPARE_PREFIX
VARS_5_1_global_route = RCX_RULES SHIFT_SDC_FILE SLEW_MARGIN SETUP_MARGIN HOLD_MARGIN ROUTING_ADJUSTMENT ANTENNA_CELL \
                        ANTENNA_MARGIN TEST_PORTS TEST_PORT_TREE TEST_PORT_SLEW_MARGIN
VARS_5_2_detail_route = FILL_CELLS
VARS_6_1_final        = SHIFT_SDC_FILE TEST_PORTS TIE_CELLS FILL_CELLS RCX_RULES RC_CORNER_SCALES SPARE_PREFIX

# A sum is written to a file of the process's own and renamed, so that two
# makes that read the same stage at once (CI's lanes) cannot trip each other.
define update_sum
	@mkdir -p $(@D)
	@( $(1) ) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

$(SUMS)/netlist.sum: $(NETLIST) FORCE
	$(call update_sum,md5sum < $(NETLIST))

$(SUMS)/sdc.sum: $(SDC_FILE) FORCE
	$(call update_sum,md5sum < $(SDC_FILE))

$(SUMS)/shift_sdc.sum: $(SHIFT_SDC_FILE) FORCE
	$(call update_sum,md5sum < $(SHIFT_SDC_FILE))

$(SUMS)/%.sum: FORCE
	$(call update_sum,md5sum flow/common.tcl flow/$*.tcl; \
	  $(foreach var,$(COMMON_VARS) $(VARS_$*),echo '$(var)=$($(var))';))

# STAGES
# A stage runs the script of its name, unless its target sets STAGE.
STAGE = $(basename $(@F))

define run_stage
	@mkdir -p $(LOGS)
	@rm -f $@
	@echo "Stage $(STAGE)"
	@start=$$(date +%s); \
	if ! THREADS=$(FLOW_THREADS) $(PNR) flow/$(STAGE).tcl > $(LOGS)/$(STAGE).log 2>&1; then \
	  tail -n 25 $(LOGS)/$(STAGE).log; \
	  echo "Stage $(STAGE) failed, log in $(LOGS)/$(STAGE).log"; \
	  exit 1; \
	fi; \
	echo "Stage $(STAGE) done in $$(( $$(date +%s) - start )) s"
endef

$(RESULTS)/2_1_floorplan.odb: $(SUMS)/2_1_floorplan.sum $(SUMS)/netlist.sum
	$(run_stage)

$(RESULTS)/2_2_macros.odb: $(SUMS)/2_2_macros.sum $(RESULTS)/2_1_floorplan.odb
	$(run_stage)

# A layout whose pins are copied counts by the content of its pins.
PIN_LAYOUT_SUM = $(if $(PIN_LAYOUT),$(SUMS)/pin_layout.sum)

$(SUMS)/pin_layout.sum: $(PIN_LAYOUT) FORCE
	$(call update_sum,awk '/^PINS/ {p = 1} p {print} /^END PINS/ {p = 0}' $(PIN_LAYOUT) | md5sum)

$(RESULTS)/2_3_pins.odb: $(SUMS)/2_3_pins.sum $(PIN_LAYOUT_SUM) $(RESULTS)/2_2_macros.odb
	$(run_stage)

$(RESULTS)/2_4_scan.odb: $(SUMS)/2_4_scan.sum $(RESULTS)/2_3_pins.odb
	$(run_stage)

$(RESULTS)/2_5_grid.odb: $(SUMS)/2_5_grid.sum $(RESULTS)/2_4_scan.odb
	$(run_stage)

$(RESULTS)/3_1_place_global.odb: $(SUMS)/3_1_place_global.sum $(SUMS)/sdc.sum $(RESULTS)/2_5_grid.odb
	$(run_stage)

$(RESULTS)/3_2_scan_chains.odb: $(SUMS)/3_2_scan_chains.sum $(RESULTS)/3_1_place_global.odb
	$(run_stage)

$(RESULTS)/3_3_place_detail.odb: $(SUMS)/3_3_place_detail.sum $(RESULTS)/3_2_scan_chains.odb
	$(run_stage)

$(RESULTS)/3_3_place_detail.v: $(RESULTS)/3_3_place_detail.odb ;

$(RESULTS)/4_1_clock_tree.odb: $(SUMS)/4_1_clock_tree.sum $(SUMS)/sdc.sum $(RESULTS)/3_3_place_detail.odb
	$(run_stage)

$(RESULTS)/4_2_repair.odb: $(SUMS)/4_2_repair.sum $(SUMS)/sdc.sum $(SUMS)/shift_sdc.sum $(RESULTS)/4_1_clock_tree.odb
	$(run_stage)

$(RESULTS)/5_1_global_route.odb: $(SUMS)/5_1_global_route.sum $(SUMS)/sdc.sum $(SUMS)/shift_sdc.sum \
                                 $(RESULTS)/4_2_repair.odb
	$(run_stage)

$(RESULTS)/5_2_detail_route.odb: $(SUMS)/5_2_detail_route.sum $(SUMS)/sdc.sum $(RESULTS)/5_1_global_route.odb
	$(run_stage)

$(RESULTS)/6_final.odb: private STAGE = 6_1_final
$(RESULTS)/6_final.odb: $(SUMS)/6_1_final.sum $(SUMS)/sdc.sum $(SUMS)/shift_sdc.sum \
                        $(RESULTS)/5_2_detail_route.odb
	$(run_stage)

$(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(RESULTS)/6_final.odb ;

$(SUMS)/6_2_gds.sum: FORCE
	$(call update_sum,md5sum flow/6_2_gds.py; echo '$(GDS_TECH_FILE) $(GDS_CELL_FILES) $(ADDITIONAL_LEFS)')

$(RESULTS)/6_final.gds: $(SUMS)/6_2_gds.sum flow/6_2_gds.py $(RESULTS)/6_final.odb
	@rm -f $@
	@echo "Stage 6_2_gds"
	@$(KLAYOUT) -zz -r flow/6_2_gds.py -rd def_file=$(RESULTS)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(GDS_TECH_FILE) -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd "cell_files=$(GDS_CELL_FILES)" > $(LOGS)/6_2_gds.log 2>&1 \
	  || { tail -n 25 $(LOGS)/6_2_gds.log; exit 1; }
	@tail -n 2 $(LOGS)/6_2_gds.log

# SIGN-OFF
# The three revisions, the 130 MHz grade, derivative D and its revisions D1
# and D2 are built first, A by the flow, B by the ECO on A's database, C by
# the ECO on B's, the grade, D and D2 by the flow with their own settings,
# and D1 as D's layout, since its RTL is D's.  Then each gets the whole
# sign-off run and the project's own checks: B its proof against A, C, D,
# D1 and D2 theirs against their RTL, the register port's proofs across a
# pixel-reset abort on C, D, D1 and D2, the proof of D's own mutant
# collision_buffer_only, and D2's proof of its register file against D1's.
# Every part runs whatever the verdicts before it, and the target passes
# only on SIGNOFF PASS for all seven with every check passed.
SIGNOFF_OUT     ?= build/signoff/$(DESIGN_NAME)
SIGNOFF_B_OUT   ?= build/signoff/$(DESIGN_NAME)_b
SIGNOFF_130_OUT ?= build/signoff/$(DESIGN_NAME)_130
SIGNOFF_C_OUT   ?= build/signoff/$(DESIGN_NAME)_c
SIGNOFF_D_OUT   ?= build/signoff/$(DESIGN_NAME)_d
SIGNOFF_D1_OUT  ?= build/signoff/$(DESIGN_NAME)_d1
SIGNOFF_D2_OUT  ?= build/signoff/$(DESIGN_NAME)_d2
SIGNOFF_ARGS    ?=

signoff: gds gds-b gds-130 gds-c synth-c gds-d gds-d1 synth-d1 gds-d2 synth-d2
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(dir $(SIGNOFF_B_OUT)) $(dir $(SIGNOFF_130_OUT)) $(dir $(SIGNOFF_C_OUT)) \
	  $(dir $(SIGNOFF_D_OUT)) $(dir $(SIGNOFF_D1_OUT)) $(dir $(SIGNOFF_D2_OUT))
	@start=$$(date +%s); failed=""; \
	for revision in a b c 130 d d1 d2; do \
	  if [ $$revision = a ]; then \
	    config=signoff/$(DESIGN_NAME).toml; out=$(SIGNOFF_OUT); checks="checks"; \
	  elif [ $$revision = b ]; then \
	    config=signoff/$(DESIGN_NAME)_b.toml; out=$(SIGNOFF_B_OUT); checks="equiv-b checks-b"; \
	  elif [ $$revision = c ]; then \
	    config=signoff/$(DESIGN_NAME)_c.toml; out=$(SIGNOFF_C_OUT); checks="proof-c checks-c tag-abort-proof-c"; \
	  elif [ $$revision = d ]; then \
	    config=signoff/$(DESIGN_NAME)_d.toml; out=$(SIGNOFF_D_OUT); \
	    checks="proof-d checks-d tag-abort-proof-d mutant-proof-collision-d"; \
	  elif [ $$revision = d1 ]; then \
	    config=signoff/$(DESIGN_NAME)_d1.toml; out=$(SIGNOFF_D1_OUT); \
	    checks="proof-d1 checks-d1 port-proof-d1"; \
	  elif [ $$revision = d2 ]; then \
	    config=signoff/$(DESIGN_NAME)_d2.toml; out=$(SIGNOFF_D2_OUT); \
	    checks="proof-d2 rtl-proof-d2 checks-d2 port-proof-d2"; \
	  else \
	    config=signoff/$(DESIGN_NAME)_130.toml; out=$(SIGNOFF_130_OUT); checks="checks-grade clock-report-130"; \
	  fi; \
	  echo "Sign-off of $$revision: $$config"; \
	  signoff run $$config -j $(THREADS) --out $$out $(SIGNOFF_ARGS) > $$out.txt 2>&1; \
	  tail -n 40 $$out.txt; \
	  tail -n 1 $$out.txt | grep -q '^SIGNOFF PASS' || failed="$$failed sign-off-$$revision"; \
	  for check in $$checks; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  done; \
	done; \
	echo "make signoff took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then echo "Not passed:$$failed"; exit 1; fi; \
	echo "The three revisions, the grade, D, D1 and D2 signed off, and every own check passed"

# CHECKS AND PICTURE
check-floorplan: $(RESULTS)/3_3_place_detail.odb
	$(PYTHON) flow/check_floorplan.py $(RESULTS)/3_3_place_detail.def \
	  --global-placement $(RESULTS)/3_1_place_global.def

runs/placed.png: $(RESULTS)/3_3_place_detail.odb flow/picture.tcl
	PICTURE_DEF=$(RESULTS)/3_3_place_detail.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@test -s $@

# A grade draws its routed layout under a name of its own.
ROUTED_PICTURE ?= runs/routed.png

routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(RESULTS)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -exit flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1
	@test -s $@

clean-flow:
	rm -rf $(RESULTS)

FORCE:
include ci.mk
