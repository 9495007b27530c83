# METAL-ONLY ECO OF D1
# D1 is D's routed database (layout d-4) with the wait made of spare cells
# and routed in metal.  It runs under D's settings: make gds-d1 calls the
# inner targets through D's flow.  Included by d1/d1.mk.
D1_RESULTS = build/flow_d1
D1_SUMS    = $(D1_RESULTS)/sums
D1_LOGS    = $(D1_RESULTS)/logs
D1_THREADS = 4

# The changed nets are routed globally up to Metal3, so that Metal4 and
# above keep D's wires where the router can.
export ECO_TOP_LAYER = Metal3
export D1_START      = build/flow_d/6_final.odb

.PHONY: eco-d1 gds-d1 eco-d1-check d1-eco d1-gds d1-check

eco-d1: d1-rtl
	@$(D_FLOW) d1-eco

gds-d1: d1-rtl
	@$(D_FLOW) d1-gds

eco-d1-check: d1-rtl
	@$(D_FLOW) d1-check

d1-eco: $(D1_RESULTS)/6_final.odb d1-check

d1-gds: d1-check $(D1_RESULTS)/6_final.gds

D1_VARS_1_netlist = SPARE_PREFIX ECO_TOP_LAYER ROUTING_ADJUSTMENT
D1_VARS_2_route   = FILL_CELLS
D1_VARS_3_final   = TEST_PORTS FILL_CELLS RCX_RULES RC_CORNER_SCALES

$(D1_SUMS)/%.sum: FORCE
	$(call update_sum,md5sum flow/common.tcl d1/eco/$*.tcl; \
	  $(foreach var,$(COMMON_VARS) $(D1_VARS_$*),echo '$(var)=$($(var))';))

# D's database counts by content
$(D1_SUMS)/d_final.sum: $(D1_START) FORCE
	$(call update_sum,md5sum < $(D1_START))

$(D1_SUMS)/sdc.sum: $(SDC_FILE) $(SHIFT_SDC_FILE) FORCE
	$(call update_sum,md5sum $(SDC_FILE) $(SHIFT_SDC_FILE))

# STEPS
D1_STEP = $(basename $(@F))

define d1_step
	@mkdir -p $(D1_LOGS)
	@rm -f $@
	@echo "ECO D1 step $(D1_STEP)"
	@start=$$(date +%s); \
	if ! RESULTS_DIR=$(D1_RESULTS) THREADS=$(D1_THREADS) $(PNR) d1/eco/$(D1_STEP).tcl > $(D1_LOGS)/$(D1_STEP).log 2>&1; then \
	  tail -n 25 $(D1_LOGS)/$(D1_STEP).log; \
	  echo "ECO D1 step $(D1_STEP) failed, log in $(D1_LOGS)/$(D1_STEP).log"; \
	  exit 1; \
	fi; \
	echo "ECO D1 step $(D1_STEP) done in $$(( $$(date +%s) - start )) s"
endef

$(D1_RESULTS)/1_netlist.odb: $(D1_SUMS)/1_netlist.sum $(D1_SUMS)/d_final.sum
	$(d1_step)
	@grep -h -e '^Spare ' -e '^Issue gate' -e '^Clock of' -e '^Stitched' -e '^Scan enable of' -e '^Spares used' -e '^Nets to route' \
	  $(D1_LOGS)/1_netlist.log

$(D1_RESULTS)/2_route.odb: $(D1_SUMS)/2_route.sum $(D1_SUMS)/sdc.sum $(D1_RESULTS)/1_netlist.odb
	$(d1_step)
	@grep -h -e '^Nets held' -e '^Antenna violations' $(D1_LOGS)/2_route.log

$(D1_RESULTS)/6_final.odb: private D1_STEP = 3_final
$(D1_RESULTS)/6_final.odb: $(D1_SUMS)/3_final.sum $(D1_SUMS)/sdc.sum $(D1_RESULTS)/2_route.odb
	$(d1_step)
	@grep -h -e '^Cells ' -e '^Router rule' -e '^Antenna violations' $(D1_LOGS)/3_final.log

$(D1_RESULTS)/6_final.def $(D1_RESULTS)/6_final.v: $(D1_RESULTS)/6_final.odb ;

# TIMING ON SIGN-OFF'S EXTRACTION
# D1's final DEF is extracted as the hand-off extracts it and each corner is
# timed in a session of its own by B's check, under D's constraints.
D1_CHECK_DIR  = $(D1_RESULTS)/check
D1_CHECK_SPEF = $(foreach corner,$(VIEW_CORNERS),$(D1_CHECK_DIR)/$(DESIGN_NAME)_$(corner).spef)

d1-check: $(D1_CHECK_DIR)/5_check.txt

$(D1_CHECK_DIR)/5_parasitics.sum: FORCE
	$(call update_sum,md5sum flow/common.tcl flow/7_parasitics.tcl; \
	  $(foreach var,TECH_LEF SC_LEF ADDITIONAL_LEFS RCX_RULES RC_CORNER_SCALES VIEW_CORNER_RC,echo '$(var)=$($(var))';))

$(D1_CHECK_DIR)/5_check.sum: FORCE
	$(call update_sum,md5sum flow/common.tcl eco/4_check.tcl $(SDC_FILE) $(SHIFT_SDC_FILE); \
	  $(foreach var,$(COMMON_VARS) TEST_PORTS $(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)),echo '$(var)=$($(var))';))

$(D1_CHECK_SPEF) &: $(D1_CHECK_DIR)/5_parasitics.sum $(D1_RESULTS)/6_final.def
	@mkdir -p $(D1_CHECK_DIR)
	@rm -f $(D1_CHECK_SPEF)
	@echo "ECO D1 step 5_parasitics"
	@start=$$(date +%s); \
	RESULTS_DIR=$(D1_RESULTS) HANDOFF_DIR=$(D1_CHECK_DIR) VIEW_LOGS=$(D1_CHECK_DIR) \
	  VIEW_CORNER_RC="$(VIEW_CORNER_RC)" THREADS=$(D1_THREADS) \
	  $(VIEW_EXTRACTOR) flow/7_parasitics.tcl > $(D1_CHECK_DIR)/5_parasitics.log 2>&1 \
	  || { tail -n 25 $(D1_CHECK_DIR)/5_parasitics.log; echo "ECO D1 step 5_parasitics failed"; exit 1; }; \
	for spef in $(D1_CHECK_SPEF); do \
	  test -s $$spef || { echo "ECO D1 step 5_parasitics wrote no $$spef"; exit 1; }; \
	done; \
	echo "ECO D1 step 5_parasitics done in $$(( $$(date +%s) - start )) s"

$(D1_CHECK_DIR)/5_check.txt: private ECO_RESULTS = $(D1_RESULTS)
$(D1_CHECK_DIR)/5_check.txt: private ECO_CHECK_DIR = $(D1_CHECK_DIR)
$(D1_CHECK_DIR)/5_check.txt: private ECO_CHECK_SDC = $(SDC_FILE)
$(D1_CHECK_DIR)/5_check.txt: private ECO_CHECK_SHIFT_SDC = $(SHIFT_SDC_FILE)
$(D1_CHECK_DIR)/5_check.txt: private ECO_THREADS = $(D1_THREADS)
$(D1_CHECK_DIR)/5_check.txt: export ECO_CHECK_LEVEL = D1
$(D1_CHECK_DIR)/5_check.txt: $(D1_CHECK_DIR)/5_check.sum $(D1_CHECK_SPEF)
	@rm -f $@ $@.new
	@echo "ECO D1 step 5_check"
	@start=$$(date +%s); failed=""; \
	$(foreach corner,$(VIEW_CORNERS),$(call eco_check_corner,$(corner))) \
	if [ -n "$$failed" ]; then \
	  echo "ECO D1 step 5_check failed at$$failed: D1 misses a target there on sign-off's extraction, or its session failed (logs in $(D1_CHECK_DIR))"; \
	  exit 1; \
	fi; \
	mv $@.new $@; \
	echo "ECO D1 step 5_check done in $$(( $$(date +%s) - start )) s, $$(grep -c '^PASS ' $@) targets met"

# GDS
$(D1_RESULTS)/6_final.gds: $(RESULTS_DIR)/sums/6_2_gds.sum flow/6_2_gds.py $(D1_RESULTS)/6_final.odb
	@rm -f $@
	@echo "ECO D1 step 6_2_gds"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -r flow/6_2_gds.py -rd def_file=$(D1_RESULTS)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(GDS_TECH_FILE) -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd "cell_files=$(GDS_CELL_FILES)" > $(D1_LOGS)/6_2_gds.log 2>&1 \
	  || { tail -n 25 $(D1_LOGS)/6_2_gds.log; exit 1; }; \
	tail -n 2 $(D1_LOGS)/6_2_gds.log; \
	echo "ECO D1 step 6_2_gds done in $$(( $$(date +%s) - start )) s"
