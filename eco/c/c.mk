# REVISION C
# C is B's routed database with the register bridge's patch made at its
# nets.  Its RTL is the released RTL with eco/c/rtl.patch applied to a copy,
# which design_c.json lists.  Included by the Makefile after eco/eco.mk.
C_DESIGN     = design_c.json
C_RTL_DIR    = build/rtl_c
C_RTL_PATCH  = eco/c/rtl.patch
C_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(C_DESIGN)"))["files"])' 2>/dev/null)
C_RTL_SUM    = $(C_RTL_DIR).sum
C_SYNTH_DIR  = build/synth_c

.PHONY: c-rtl synth-c

c-rtl: $(C_RTL_SUM)

# PATCHED RTL
# The copy is patched in a scratch folder of the process's own, and only
# files whose content changed are written, so that a fresh checkout reruns
# nothing downstream.
$(C_RTL_SUM): FORCE
	@scratch=$(C_RTL_DIR).new.$$$$; rm -rf $$scratch; mkdir -p $$scratch $(C_RTL_DIR); \
	cp rtl/*.sv $$scratch/; \
	patch -s -p2 -d $$scratch --no-backup-if-mismatch < $(C_RTL_PATCH) \
	  || { echo "$(C_RTL_PATCH) does not apply to rtl/"; rm -rf $$scratch; exit 1; }; \
	for file in $$scratch/*.sv; do \
	  cmp -s $$file $(C_RTL_DIR)/$$(basename $$file) || cp $$file $(C_RTL_DIR)/; \
	done; \
	rm -rf $$scratch
	$(call update_sum,md5sum $(C_RTL_PATCH) $(C_RTL_FILES))

$(C_RTL_FILES): $(C_RTL_SUM) ;

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence and the proof of C's netlist compare with it.
synth-c: $(C_RTL_SUM)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(C_SYNTH_DIR) RTL_FILES="$(C_RTL_FILES)" \
	  SYNTH_SDC=constraints/regulus_ht_c_func.sdc

ifneq ($(SYNTH_DIR),$(C_SYNTH_DIR))
$(C_SYNTH_DIR)/regulus_ht.v: synth-c ;
endif

# ECO
# C's stages run on B's routed database as make rebuilds it, with sign-off's
# parasitics of B, and follow B's sums and settings.  Each stage saves its
# database, and a stage reruns when its script, B's database or the
# constraints change content.
C_RESULTS         = build/flow_c
C_SUMS            = $(C_RESULTS)/sums
C_LOGS            = $(C_RESULTS)/logs
C_SIGNOFF         = build/eco_c/b_signoff
C_SDC_FILE        = constraints/regulus_ht_c_func.sdc
C_SHIFT_SDC_FILE  = constraints/regulus_ht_c_shift.sdc
C_PARASITICS      = $(C_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
                    $(C_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
C_THREADS         = 4

# MARGINS
# Slew as in B's repair.  B's hold margin of 40 ps covered the difference
# between A's flow extraction and sign-off's, but C's repair reads sign-off's
# own parasitics of B on every net that the patch leaves alone, where B's
# worst hold slack is 40 ps.  At B's margin the repair padded 32 of B's
# paths that sign-off passes, so C keeps 20 ps, for the estimated wires of
# the changed nets, and 5_check judges the result on a new extraction.
export C_SLEW_MARGIN = $(ECO_SLEW_MARGIN)
export C_HOLD_MARGIN = 0.02
export C_START      := $(ECO_RESULTS)/6_final.odb
export C_PARASITICS

.PHONY: eco-c gds-c eco-c-check picture-c

eco-c: $(C_RESULTS)/6_final.odb eco-c-check

gds-c: eco-c-check $(C_RESULTS)/6_final.gds

C_VARS_1_patch  = ROUTING_ADJUSTMENT
C_VARS_2_repair = C_SLEW_MARGIN C_HOLD_MARGIN TEST_PORTS RCX_RULES ROUTING_ADJUSTMENT
C_VARS_3_route  = ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS
C_VARS_4_final  = TEST_PORTS FILL_CELLS RCX_RULES RC_CORNER_SCALES

$(C_SUMS)/%.sum: FORCE
	$(call update_sum,md5sum flow/common.tcl eco/c/$*.tcl; \
	  $(foreach var,$(COMMON_VARS) $(C_VARS_$*),echo '$(var)=$($(var))';))

$(C_SUMS)/b_final.sum: $(ECO_RESULTS)/6_final.odb FORCE
	$(call update_sum,md5sum < $(ECO_RESULTS)/6_final.odb)

$(C_SUMS)/sdc.sum: $(C_SDC_FILE) $(C_SHIFT_SDC_FILE) FORCE
	$(call update_sum,md5sum $(C_SDC_FILE) $(C_SHIFT_SDC_FILE) $(ECO_SDC_FILE) $(ECO_SHIFT_SDC_FILE) $(SDC_FILE) $(SHIFT_SDC_FILE))

# SIGN-OFF'S PARASITICS OF B
$(firstword $(C_PARASITICS)): $(C_SUMS)/b_final.sum
	@mkdir -p $(dir $(C_SIGNOFF))
	@echo "ECO C step parasitics of B"
	@start=$$(date +%s); \
	signoff run signoff/$(DESIGN_NAME)_b.toml --only parasitics -D flow=$(ECO_RESULTS) -j $(C_THREADS) \
	  --out $(C_SIGNOFF) > $(C_SIGNOFF).txt 2>&1 || { tail -n 25 $(C_SIGNOFF).txt; exit 1; }; \
	echo "ECO C step parasitics of B done in $$(( $$(date +%s) - start )) s"
	@test -s $@ && test -s $(lastword $(C_PARASITICS))

$(lastword $(C_PARASITICS)): $(firstword $(C_PARASITICS)) ;

# STEPS
C_STEP = $(basename $(@F))

define c_step
	@mkdir -p $(C_LOGS)
	@rm -f $@
	@echo "ECO C step $(C_STEP)"
	@start=$$(date +%s); \
	if ! RESULTS_DIR=$(C_RESULTS) SDC_FILE=$(C_SDC_FILE) SHIFT_SDC_FILE=$(C_SHIFT_SDC_FILE) \
	  THREADS=$(C_THREADS) $(PNR) eco/c/$(C_STEP).tcl > $(C_LOGS)/$(C_STEP).log 2>&1; then \
	  tail -n 25 $(C_LOGS)/$(C_STEP).log; \
	  echo "ECO C step $(C_STEP) failed, log in $(C_LOGS)/$(C_STEP).log"; \
	  exit 1; \
	fi; \
	echo "ECO C step $(C_STEP) done in $$(( $$(date +%s) - start )) s"
endef

$(C_RESULTS)/1_patch.odb: $(C_SUMS)/1_patch.sum $(C_SUMS)/b_final.sum
	$(c_step)
	@grep -h -e '^Cells added by the patch' -e '^Nets to route again' $(C_LOGS)/1_patch.log

$(C_RESULTS)/2_repair.odb: $(C_SUMS)/2_repair.sum $(C_SUMS)/sdc.sum $(C_RESULTS)/1_patch.odb $(C_PARASITICS)
	$(c_step)

$(C_RESULTS)/3_route.odb: $(C_SUMS)/3_route.sum $(C_SUMS)/sdc.sum $(C_RESULTS)/2_repair.odb
	$(c_step)

$(C_RESULTS)/6_final.odb: private C_STEP = 4_final
$(C_RESULTS)/6_final.odb: $(C_SUMS)/4_final.sum $(C_SUMS)/sdc.sum $(C_RESULTS)/3_route.odb
	$(c_step)
	@grep -h -A 5 '^Cells added' $(C_LOGS)/4_final.log

$(C_RESULTS)/6_final.def $(C_RESULTS)/6_final.v: $(C_RESULTS)/6_final.odb ;

# C'S TARGETS ON SIGN-OFF'S EXTRACTION
# C's final DEF is extracted as the hand-off extracts it and each corner is
# timed in a session of its own by B's check, under C's constraints.
C_CHECK_DIR  = $(C_RESULTS)/check
C_CHECK_SPEF = $(foreach corner,$(VIEW_CORNERS),$(C_CHECK_DIR)/$(DESIGN_NAME)_$(corner).spef)

eco-c-check: $(C_CHECK_DIR)/5_check.txt

$(C_CHECK_DIR)/5_parasitics.sum: FORCE
	$(call update_sum,md5sum flow/common.tcl flow/7_parasitics.tcl; \
	  $(foreach var,TECH_LEF SC_LEF ADDITIONAL_LEFS RCX_RULES RC_CORNER_SCALES VIEW_CORNER_RC,echo '$(var)=$($(var))';))

$(C_CHECK_DIR)/5_check.sum: FORCE
	$(call update_sum,md5sum flow/common.tcl eco/4_check.tcl $(C_SDC_FILE) $(C_SHIFT_SDC_FILE) \
	  $(ECO_SDC_FILE) $(ECO_SHIFT_SDC_FILE) $(SDC_FILE) $(SHIFT_SDC_FILE); \
	  $(foreach var,$(COMMON_VARS) TEST_PORTS $(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)),echo '$(var)=$($(var))';))

$(C_CHECK_SPEF) &: $(C_CHECK_DIR)/5_parasitics.sum $(C_RESULTS)/6_final.def
	@rm -f $(C_CHECK_SPEF)
	@echo "ECO C step 5_parasitics"
	@start=$$(date +%s); \
	RESULTS_DIR=$(C_RESULTS) HANDOFF_DIR=$(C_CHECK_DIR) VIEW_LOGS=$(C_CHECK_DIR) \
	  VIEW_CORNER_RC="$(VIEW_CORNER_RC)" THREADS=$(C_THREADS) \
	  $(VIEW_EXTRACTOR) flow/7_parasitics.tcl > $(C_CHECK_DIR)/5_parasitics.log 2>&1 \
	  || { tail -n 25 $(C_CHECK_DIR)/5_parasitics.log; echo "ECO C step 5_parasitics failed"; exit 1; }; \
	for spef in $(C_CHECK_SPEF); do \
	  test -s $$spef || { echo "ECO C step 5_parasitics wrote no $$spef"; exit 1; }; \
	done; \
	echo "ECO C step 5_parasitics done in $$(( $$(date +%s) - start )) s"

# B's corner check, pointed at C's layout and constraints
$(C_CHECK_DIR)/5_check.txt: private ECO_RESULTS = $(C_RESULTS)
$(C_CHECK_DIR)/5_check.txt: private ECO_CHECK_DIR = $(C_CHECK_DIR)
$(C_CHECK_DIR)/5_check.txt: private ECO_CHECK_SDC = $(C_SDC_FILE)
$(C_CHECK_DIR)/5_check.txt: private ECO_CHECK_SHIFT_SDC = $(C_SHIFT_SDC_FILE)
$(C_CHECK_DIR)/5_check.txt: private ECO_THREADS = $(C_THREADS)
$(C_CHECK_DIR)/5_check.txt: export ECO_CHECK_LEVEL = C
$(C_CHECK_DIR)/5_check.txt: $(C_CHECK_DIR)/5_check.sum $(C_CHECK_SPEF)
	@rm -f $@ $@.new
	@echo "ECO C step 5_check"
	@start=$$(date +%s); failed=""; \
	$(foreach corner,$(VIEW_CORNERS),$(call eco_check_corner,$(corner))) \
	if [ -n "$$failed" ]; then \
	  echo "ECO C step 5_check failed at$$failed: C misses a target there on sign-off's extraction, or its session failed (logs in $(C_CHECK_DIR))"; \
	  exit 1; \
	fi; \
	mv $@.new $@; \
	echo "ECO C step 5_check done in $$(( $$(date +%s) - start )) s, $$(grep -c '^PASS ' $@) targets met"

# GDS
# A's merge script on C's DEF
$(C_RESULTS)/6_final.gds: $(ECO_SUMS)/6_2_gds.sum flow/6_2_gds.py $(C_RESULTS)/6_final.odb
	@rm -f $@
	@echo "ECO C step 6_2_gds"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -r flow/6_2_gds.py -rd def_file=$(C_RESULTS)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(GDS_TECH_FILE) -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd "cell_files=$(GDS_CELL_FILES)" > $(C_LOGS)/6_2_gds.log 2>&1 \
	  || { tail -n 25 $(C_LOGS)/6_2_gds.log; exit 1; }; \
	tail -n 2 $(C_LOGS)/6_2_gds.log; \
	echo "ECO C step 6_2_gds done in $$(( $$(date +%s) - start )) s"

# PICTURE OF THE CHANGED REGION
# The cells that the ECO added, read from its cell report: the patch's and
# the repair's.
C_PICTURE      = runs/eco_c_region.png
C_PICTURE_AREA = 330 260 660 380

picture-c: $(C_PICTURE)

$(C_PICTURE): $(C_RESULTS)/6_final.odb eco/c/picture.tcl
	PICTURE_DEF=$(C_RESULTS)/6_final.def PICTURE_FILE=$@ PICTURE_AREA="$(C_PICTURE_AREA)" \
	  PICTURE_PATCH="$$(awk '/^Added/ {p = 1; next} /^$$/ {p = 0} p && ($$1 ~ /^u_reg/) {print $$1}' $(C_RESULTS)/reports/eco_c_cells.rpt)" \
	  PICTURE_REPAIR="$$(awk '/^(Added|Resized)/ {p = 1; next} /^$$/ {p = 0} p && ($$1 !~ /^u_reg/) {print $$1}' $(C_RESULTS)/reports/eco_c_cells.rpt)" \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit eco/c/picture.tcl > $(C_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(C_LOGS)/picture.log; exit 1; }
	@test -s $@
