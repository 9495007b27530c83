# ENABLE FALLING DURING A PAGE
# tests/enable_fall/enable_fall_tb.sv clears ENABLE during a page that runs
# on table A with table B's apply pending, offers a pixel from three cycles
# before to three after the edge on which ENABLE falls, and checks that every
# taken pixel leaves with table A's code and flags and the next page runs on
# table B. It runs on every level's RTL at that level's pix_clk period.
# Included by the Makefile after the levels' own files.
ENABLE_FALL_DIR      = build/enable_fall
ENABLE_FALL_BENCH    = tests/enable_fall/enable_fall_tb.sv
ENABLE_FALL_PATCH    = tests/enable_fall/unmended.patch
ENABLE_FALL_CASES    = 21
ENABLE_FALL_BAD_CASE = quiet +1

# $(1) design file, $(2) files or period
enable_fall_read = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(*(d["files"] if "$(2)" == "files" else [d["clocks"][0]["period_ns"]]))' 2>/dev/null)

ENABLE_FALL_A_FILES     := $(call enable_fall_read,design.json,files)
ENABLE_FALL_A_PERIOD    := $(call enable_fall_read,design.json,period)
ENABLE_FALL_130_FILES   := $(call enable_fall_read,design_130.json,files)
ENABLE_FALL_130_PERIOD  := $(call enable_fall_read,design_130.json,period)
ENABLE_FALL_C_PERIOD    := $(call enable_fall_read,design_c.json,period)
ENABLE_FALL_D_PERIOD    := $(call enable_fall_read,design_d.json,period)
ENABLE_FALL_D1_PERIOD   := $(call enable_fall_read,design_d1.json,period)
ENABLE_FALL_D2_PERIOD   := $(call enable_fall_read,design_d2.json,period)

.PHONY: enable-fall enable-fall-c enable-fall-d enable-fall-d1 enable-fall-d2 enable-fall-bad

# $(1) folder
define enable_fall_start
	@rm -rf $(1)
	@mkdir -p $(1)
	@date +%s > $(1)/start
	@touch $(1)/summary.txt
endef

# A run is missing when a source or its period is, and passes only when the
# simulator exits with 0 and the test's last line counts every case.
# $(1) log, $(2) kit models, $(3) sources, $(4) period
define enable_fall_sim
	missing=; \
	for file in $(2) $(3) $(ENABLE_FALL_BENCH); do test -f $$file || missing="$$missing $$file"; done; \
	test -n "$(strip $(3))" || missing="$$missing (no RTL files)"; \
	test -n "$(4)" || missing="$$missing (no period)"; \
	status=1; summary=; \
	if [ -n "$$missing" ]; then \
	  summary="missing$$missing"; \
	else \
	  $(SIM) sim $(SIM_OPTIONS) -f $(2) $(3) $(ENABLE_FALL_BENCH) --top enable_fall_tb +period_ns=$(4) > $(1) 2>&1; status=$$?; \
	  summary=$$(grep -h '^ENABLE-FALL' $(1) | tail -n 1); \
	fi
endef

# $(1) folder, $(2) run, $(3) kit models, $(4) sources, $(5) period
define enable_fall_run
	@log=$(1)/$(2).log; \
	$(call enable_fall_sim,$$log,$(3),$(4),$(5)); \
	verdict=FAIL; \
	if [ $$status -eq 0 ] && echo "$$summary" | grep -q '^ENABLE-FALL PASS: $(ENABLE_FALL_CASES) of $(ENABLE_FALL_CASES) cases'; then verdict=PASS; fi; \
	echo "$$verdict $(2) at $(5) ns: $${summary:-no summary from the test}" | tee -a $(1)/summary.txt; \
	test $$verdict = PASS || grep -h -m 4 '^ERROR' $$log 2>/dev/null || true

endef

# $(1) folder, $(2) target, $(3) runs
define enable_fall_verdict
	@passed=$$(grep -c '^PASS' $(1)/summary.txt); \
	cases=$$(sed -n 's/.*ENABLE-FALL PASS: \([0-9]*\) of.*/\1/p' $(1)/summary.txt | awk '{ total += $$1 } END { print total + 0 }'); \
	echo "$(2): $$passed of $(3) runs passed, $$cases cases, in $$(( $$(date +%s) - $$(cat $(1)/start) )) s"; \
	test $$passed -eq $(3)
endef

# MENDED RTL
enable-fall:
	$(call enable_fall_start,$(ENABLE_FALL_DIR)/a)
	$(call enable_fall_run,$(ENABLE_FALL_DIR)/a,a,tb/kit_models.f,$(ENABLE_FALL_A_FILES),$(ENABLE_FALL_A_PERIOD))
	$(call enable_fall_run,$(ENABLE_FALL_DIR)/a,grade_130,tb/kit_models.f,$(ENABLE_FALL_130_FILES),$(ENABLE_FALL_130_PERIOD))
	$(call enable_fall_verdict,$(ENABLE_FALL_DIR)/a,enable-fall,2)

enable-fall-c: c-rtl
	$(call enable_fall_start,$(ENABLE_FALL_DIR)/c)
	$(call enable_fall_run,$(ENABLE_FALL_DIR)/c,c,tb/kit_models.f,$(C_RTL_FILES),$(ENABLE_FALL_C_PERIOD))
	$(call enable_fall_verdict,$(ENABLE_FALL_DIR)/c,enable-fall-c,1)

enable-fall-d: d-rtl
	$(call enable_fall_start,$(ENABLE_FALL_DIR)/d)
	$(call enable_fall_run,$(ENABLE_FALL_DIR)/d,d,$(D_KIT_MODELS),$(D_RTL_FILES),$(ENABLE_FALL_D_PERIOD))
	$(call enable_fall_verdict,$(ENABLE_FALL_DIR)/d,enable-fall-d,1)

enable-fall-d1: d1-rtl
	$(call enable_fall_start,$(ENABLE_FALL_DIR)/d1)
	$(call enable_fall_run,$(ENABLE_FALL_DIR)/d1,d1,$(D_KIT_MODELS),$(D1_RTL_FILES),$(ENABLE_FALL_D1_PERIOD))
	$(call enable_fall_verdict,$(ENABLE_FALL_DIR)/d1,enable-fall-d1,1)

enable-fall-d2: d2-rtl
	$(call enable_fall_start,$(ENABLE_FALL_DIR)/d2)
	$(call enable_fall_run,$(ENABLE_FALL_DIR)/d2,d2,$(D_KIT_MODELS),$(D2_RTL_FILES),$(ENABLE_FALL_D2_PERIOD))
	$(call enable_fall_verdict,$(ENABLE_FALL_DIR)/d2,enable-fall-d2,1)

# UNMENDED RTL
# The patch takes the pixel taken on the edge after ENABLE falls back out of
# the drain condition, in a copy of each level's RTL. Every level must then
# fail, with the pixel taken on that edge named among the failed cases.
ENABLE_FALL_BAD_DIR = $(ENABLE_FALL_DIR)/unmended

# $(1) run, $(2) RTL folder, $(3) kit models, $(4) sources, $(5) period
define enable_fall_bad_run
	@copy=$(ENABLE_FALL_BAD_DIR)/$(1)/rtl; \
	rm -rf $$copy; mkdir -p $$copy; \
	if ! ls $(2)/*.sv > /dev/null 2>&1 || ! cp $(2)/*.sv $$copy/; then \
	  echo "MISSED $(1): no RTL in $(2)" | tee -a $(ENABLE_FALL_BAD_DIR)/summary.txt; \
	elif ! patch -s -p2 -d $$copy --no-backup-if-mismatch < $(ENABLE_FALL_PATCH); then \
	  echo "MISSED $(1): $(ENABLE_FALL_PATCH) does not apply to $(2)" | tee -a $(ENABLE_FALL_BAD_DIR)/summary.txt; \
	else \
	  log=$(ENABLE_FALL_BAD_DIR)/$(1).log; \
	  $(call enable_fall_sim,$$log,$(3),$(patsubst $(2)/%,$$copy/%,$(4)),$(5)); \
	  verdict=MISSED; \
	  if [ $$status -ne 0 ] && grep -q '^PASS calibration' $$log \
	     && echo "$$summary" | grep -q '^ENABLE-FALL FAIL: .*failed: .*$(ENABLE_FALL_BAD_CASE)'; then verdict=CAUGHT; fi; \
	  echo "$$verdict $(1) at $(5) ns: $${summary:-no summary from the test}" | tee -a $(ENABLE_FALL_BAD_DIR)/summary.txt; \
	fi

endef

enable-fall-bad: c-rtl d-rtl d1-rtl d2-rtl
	$(call enable_fall_start,$(ENABLE_FALL_BAD_DIR))
	$(call enable_fall_bad_run,a,rtl,tb/kit_models.f,$(ENABLE_FALL_A_FILES),$(ENABLE_FALL_A_PERIOD))
	$(call enable_fall_bad_run,grade_130,rtl,tb/kit_models.f,$(ENABLE_FALL_130_FILES),$(ENABLE_FALL_130_PERIOD))
	$(call enable_fall_bad_run,c,$(C_RTL_DIR),tb/kit_models.f,$(C_RTL_FILES),$(ENABLE_FALL_C_PERIOD))
	$(call enable_fall_bad_run,d,$(D_RTL_DIR),$(D_KIT_MODELS),$(D_RTL_FILES),$(ENABLE_FALL_D_PERIOD))
	$(call enable_fall_bad_run,d1,$(D1_RTL_DIR),$(D_KIT_MODELS),$(D1_RTL_FILES),$(ENABLE_FALL_D1_PERIOD))
	$(call enable_fall_bad_run,d2,$(D2_RTL_DIR),$(D_KIT_MODELS),$(D2_RTL_FILES),$(ENABLE_FALL_D2_PERIOD))
	@caught=$$(grep -c '^CAUGHT' $(ENABLE_FALL_BAD_DIR)/summary.txt); \
	echo "enable-fall-bad: $$caught of 6 unmended levels failed on $(ENABLE_FALL_BAD_CASE) in $$(( $$(date +%s) - $$(cat $(ENABLE_FALL_BAD_DIR)/start) )) s"; \
	test $$caught -eq 6
