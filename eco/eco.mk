# B STEPPING ECO
# B's hold and transition repair runs on A's routed database as make
# rebuilds it, with sign-off's parasitics of A.  Included by the Makefile,
# whose A stages and sums this file follows.
ECO_RESULTS        = build/flow_b
ECO_SUMS           = $(ECO_RESULTS)/sums
ECO_LOGS           = $(ECO_RESULTS)/logs
ECO_SIGNOFF        = build/eco/a_signoff
ECO_SDC_FILE       = constraints/regulus_ht_b_func.sdc
ECO_SHIFT_SDC_FILE = constraints/regulus_ht_b_shift.sdc
ECO_PARASITICS     = $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
                     $(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# Pinned, so that the ECO runs alike whatever THREADS a caller sets.  Two
# and four threads gave the same DEF.
ECO_THREADS = 4

# MARGINS
# Slew margin in percent of B's 1.0 ns limit, and hold margin in ns over
# B's 60 ps of uncertainty.  On A, sign-off read edges over 0.9 ns up to
# 0.09 ns slower than the flow's extraction, and hold slack up to 37 ps
# smaller.
export ECO_SLEW_MARGIN = 10
export ECO_HOLD_MARGIN = 0.04

export ECO_START      = $(RESULTS_DIR)/6_final.odb
export ECO_PARASITICS

.PHONY: eco gds-b eco-check

eco: $(ECO_RESULTS)/6_final.odb eco-check

gds-b: eco-check $(ECO_RESULTS)/6_final.gds

# SUMS
ECO_VARS_1_repair = ECO_SLEW_MARGIN ECO_HOLD_MARGIN TEST_PORTS RCX_RULES ROUTING_ADJUSTMENT
ECO_VARS_2_route  = ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS
ECO_VARS_3_final  = TEST_PORTS FILL_CELLS RCX_RULES RC_CORNER_SCALES

$(ECO_SUMS)/%.sum: FORCE
	$(call update_sum,md5sum flow/common.tcl eco/$*.tcl; \
	  $(foreach var,$(COMMON_VARS) $(ECO_VARS_$*),echo '$(var)=$($(var))';))

# A's database counts by content, so that a rebuild of A that gives the
# same bytes leaves B as it is.
$(ECO_SUMS)/a_final.sum: $(RESULTS_DIR)/6_final.odb FORCE
	$(call update_sum,md5sum < $(RESULTS_DIR)/6_final.odb)

$(ECO_SUMS)/sdc.sum: $(ECO_SDC_FILE) $(ECO_SHIFT_SDC_FILE) $(SDC_FILE) $(SHIFT_SDC_FILE) FORCE
	$(call update_sum,md5sum $(ECO_SDC_FILE) $(ECO_SHIFT_SDC_FILE) $(SDC_FILE) $(SHIFT_SDC_FILE))

$(ECO_SUMS)/6_2_gds.sum: FORCE
	$(call update_sum,md5sum flow/6_2_gds.py; echo '$(GDS_TECH_FILE) $(GDS_CELL_FILES) $(ADDITIONAL_LEFS)')

# SIGN-OFF'S PARASITICS OF A
$(firstword $(ECO_PARASITICS)): $(ECO_SUMS)/a_final.sum
	@mkdir -p $(dir $(ECO_SIGNOFF))
	@echo "ECO step parasitics of A"
	@start=$$(date +%s); \
	signoff run signoff/$(DESIGN_NAME).toml --only parasitics -D flow=$(RESULTS_DIR) -j $(ECO_THREADS) \
	  --out $(ECO_SIGNOFF) > $(ECO_SIGNOFF).txt 2>&1 || { tail -n 25 $(ECO_SIGNOFF).txt; exit 1; }; \
	echo "ECO step parasitics of A done in $$(( $$(date +%s) - start )) s"
	@test -s $@ && test -s $(lastword $(ECO_PARASITICS))

$(lastword $(ECO_PARASITICS)): $(firstword $(ECO_PARASITICS)) ;

# STEPS
# Each runs the script of its name in eco/, unless its target sets ECO_STEP.
ECO_STEP = $(basename $(@F))

define eco_step
	@mkdir -p $(ECO_LOGS)
	@rm -f $@
	@echo "ECO step $(ECO_STEP)"
	@start=$$(date +%s); \
	if ! RESULTS_DIR=$(ECO_RESULTS) SDC_FILE=$(ECO_SDC_FILE) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC_FILE) \
	  THREADS=$(ECO_THREADS) $(PNR) eco/$(ECO_STEP).tcl > $(ECO_LOGS)/$(ECO_STEP).log 2>&1; then \
	  tail -n 25 $(ECO_LOGS)/$(ECO_STEP).log; \
	  echo "ECO step $(ECO_STEP) failed, log in $(ECO_LOGS)/$(ECO_STEP).log"; \
	  exit 1; \
	fi; \
	echo "ECO step $(ECO_STEP) done in $$(( $$(date +%s) - start )) s"
endef

$(ECO_RESULTS)/1_repair.odb: $(ECO_SUMS)/1_repair.sum $(ECO_SUMS)/a_final.sum $(ECO_SUMS)/sdc.sum \
                             $(ECO_PARASITICS)
	$(eco_step)

$(ECO_RESULTS)/2_route.odb: $(ECO_SUMS)/2_route.sum $(ECO_SUMS)/sdc.sum $(ECO_RESULTS)/1_repair.odb
	$(eco_step)

$(ECO_RESULTS)/6_final.odb: private ECO_STEP = 3_final
$(ECO_RESULTS)/6_final.odb: $(ECO_SUMS)/3_final.sum $(ECO_SUMS)/sdc.sum $(ECO_RESULTS)/2_route.odb
	$(eco_step)
	@grep -h -A 5 '^Cells added' $(ECO_LOGS)/3_final.log

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb ;

# B'S TARGETS ON SIGN-OFF'S EXTRACTION
# B's final DEF is extracted as the hand-off extracts it, which gives
# sign-off's parasitics, and each corner is then timed in a session of its
# own.  This judges B's timing and limits, because the flow's extraction in
# 3_final read hold on A up to 70 ps higher than sign-off's.  ECO_CHECK_DIR
# and the two SDC variables let it judge B under other constraints without
# touching B's build.
ECO_CHECK_DIR       ?= $(ECO_RESULTS)/check
ECO_CHECK_SDC       ?= $(ECO_SDC_FILE)
ECO_CHECK_SHIFT_SDC ?= $(ECO_SHIFT_SDC_FILE)
ECO_CHECK_SPEF       = $(foreach corner,$(VIEW_CORNERS),$(ECO_CHECK_DIR)/$(DESIGN_NAME)_$(corner).spef)

eco-check: $(ECO_CHECK_DIR)/4_check.txt

$(ECO_CHECK_DIR)/4_parasitics.sum: FORCE
	$(call update_sum,md5sum flow/common.tcl flow/7_parasitics.tcl; \
	  $(foreach var,TECH_LEF SC_LEF ADDITIONAL_LEFS RCX_RULES RC_CORNER_SCALES VIEW_CORNER_RC,echo '$(var)=$($(var))';))

$(ECO_CHECK_DIR)/4_check.sum: FORCE
	$(call update_sum,md5sum flow/common.tcl eco/4_check.tcl $(ECO_CHECK_SDC) $(ECO_CHECK_SHIFT_SDC) \
	  $(SDC_FILE) $(SHIFT_SDC_FILE); \
	  $(foreach var,$(COMMON_VARS) TEST_PORTS $(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)),echo '$(var)=$($(var))';))

$(ECO_CHECK_SPEF) &: $(ECO_CHECK_DIR)/4_parasitics.sum $(ECO_RESULTS)/6_final.def
	@rm -f $(ECO_CHECK_SPEF)
	@echo "ECO step 4_parasitics"
	@start=$$(date +%s); \
	RESULTS_DIR=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_CHECK_DIR) VIEW_LOGS=$(ECO_CHECK_DIR) \
	  VIEW_CORNER_RC="$(VIEW_CORNER_RC)" THREADS=$(ECO_THREADS) \
	  $(VIEW_EXTRACTOR) flow/7_parasitics.tcl > $(ECO_CHECK_DIR)/4_parasitics.log 2>&1 \
	  || { tail -n 25 $(ECO_CHECK_DIR)/4_parasitics.log; echo "ECO step 4_parasitics failed"; exit 1; }; \
	for spef in $(ECO_CHECK_SPEF); do \
	  test -s $$spef || { echo "ECO step 4_parasitics wrote no $$spef"; exit 1; }; \
	done; \
	echo "ECO step 4_parasitics done in $$(( $$(date +%s) - start )) s"

# $(1) corner.  A session that fails or prints no closing line counts as a miss.
define eco_check_corner
log=$(ECO_CHECK_DIR)/4_check_$(1).log; passed=1; \
	RESULTS_DIR=$(ECO_RESULTS) SDC_FILE=$(ECO_CHECK_SDC) SHIFT_SDC_FILE=$(ECO_CHECK_SHIFT_SDC) \
	  THREADS=$(ECO_THREADS) ECO_CHECK_CORNER=$(1) ECO_CHECK_LIBS="$(VIEW_LIBS_$(1))" \
	  ECO_CHECK_SPEF=$(ECO_CHECK_DIR)/$(DESIGN_NAME)_$(1).spef \
	  $(PNR) eco/4_check.tcl > $$log 2>&1 || passed=0; \
	grep -h -e '^PASS ' -e '^FAIL ' $$log | tee -a $@.new; \
	grep -q '^Targets at $(1): [0-9]*, missed: 0$$' $$log || passed=0; \
	if [ $$passed = 0 ]; then failed="$$failed $(1)"; grep -v -e '^PASS ' -e '^FAIL ' $$log | tail -n 2; fi;
endef

$(ECO_CHECK_DIR)/4_check.txt: $(ECO_CHECK_DIR)/4_check.sum $(ECO_CHECK_SPEF)
	@rm -f $@ $@.new
	@echo "ECO step 4_check"
	@start=$$(date +%s); failed=""; \
	$(foreach corner,$(VIEW_CORNERS),$(call eco_check_corner,$(corner))) \
	if [ -n "$$failed" ]; then \
	  echo "ECO step 4_check failed at$$failed: B misses a target there on sign-off's extraction, or its session failed (logs in $(ECO_CHECK_DIR))"; \
	  exit 1; \
	fi; \
	mv $@.new $@; \
	echo "ECO step 4_check done in $$(( $$(date +%s) - start )) s, $$(grep -c '^PASS ' $@) targets met"

# GDS
# A's merge script on B's DEF
$(ECO_RESULTS)/6_final.gds: $(ECO_SUMS)/6_2_gds.sum flow/6_2_gds.py $(ECO_RESULTS)/6_final.odb
	@rm -f $@
	@echo "ECO step 6_2_gds"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -r flow/6_2_gds.py -rd def_file=$(ECO_RESULTS)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(GDS_TECH_FILE) -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd "cell_files=$(GDS_CELL_FILES)" > $(ECO_LOGS)/6_2_gds.log 2>&1 \
	  || { tail -n 25 $(ECO_LOGS)/6_2_gds.log; exit 1; }; \
	tail -n 2 $(ECO_LOGS)/6_2_gds.log; \
	echo "ECO step 6_2_gds done in $$(( $$(date +%s) - start )) s"
