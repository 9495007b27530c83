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

.PHONY: eco gds-b

eco: $(ECO_RESULTS)/6_final.odb

gds-b: $(ECO_RESULTS)/6_final.gds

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
