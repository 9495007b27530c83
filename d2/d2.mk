# REVISION D2
# D2's RTL is D1's RTL with d2/rtl.patch applied on top, in a copy that
# design_d2.json lists.  Included by the Makefile after d1/d1.mk.
D2_DESIGN     = design_d2.json
D2_RTL_DIR    = build/rtl_d2
D2_RTL_PATCH  = d2/rtl.patch
D2_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(D2_DESIGN)"))["files"])' 2>/dev/null)
D2_RTL_SUM    = $(D2_RTL_DIR).sum
D2_SYNTH_DIR  = build/synth_d2
D2_RESULTS    = build/flow_d2

.PHONY: d2-rtl synth-d2

d2-rtl: $(D2_RTL_SUM)

# PATCHED RTL
$(D2_RTL_SUM): $(D1_RTL_SUM) FORCE
	@scratch=$(D2_RTL_DIR).new.$$$$; rm -rf $$scratch; mkdir -p $$scratch $(D2_RTL_DIR); \
	cp $(D1_RTL_DIR)/*.sv $$scratch/; \
	patch -s -p2 -d $$scratch --no-backup-if-mismatch < $(D2_RTL_PATCH) \
	  || { echo "$(D2_RTL_PATCH) does not apply to D1's RTL"; rm -rf $$scratch; exit 1; }; \
	for file in $$scratch/*.sv; do \
	  cmp -s $$file $(D2_RTL_DIR)/$$(basename $$file) || cp $$file $(D2_RTL_DIR)/; \
	done; \
	rm -rf $$scratch
	$(call update_sum,md5sum $(D2_RTL_PATCH) $(D2_RTL_FILES))

$(D2_RTL_FILES): $(D2_RTL_SUM) ;

# SYNTHESIS
synth-d2: $(D2_RTL_SUM)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(D2_SYNTH_DIR) RTL_FILES="$(D2_RTL_FILES)" \
	  SYNTH_SDC=constraints/regulus_ht_d_func.sdc SYNTH_SRAM=$(D_SRAM)

# LAYOUT
# D's floorplan scripts and settings with D2's netlist.  Each target
# NAME-d2 runs make's NAME with D2's settings, once D2's RTL is there.
D2_FLOW = $(MAKE) --no-print-directory FLOW_CONFIG=flow/config_d2.mk

%-d2: d2-rtl $(D_RESULTS)/2_3_pins.def
	@$(D2_FLOW) $*

# D's pins, which D2 takes, from D's own flow
ifneq ($(RESULTS_DIR),$(D_RESULTS))
$(D_RESULTS)/2_3_pins.def: FORCE | d-rtl
	@$(D_FLOW) $(D_RESULTS)/2_3_pins.odb
endif

# CLOCK GATES AT THEIR GROUPS
# Each register-file gate of D2's final layout must stand within
# D2_GATE_REACH of the centroid of the registers that it clocks, through
# the tree's buffers.  The bad input is D2's global placement, where the
# placer left the gates by their enables.
D2_CHECKS_DIR = build/checks_d2
D2_GATE_REACH = 25

.PHONY: gate-centroid-d2 gate-centroid-d2-bad

gate-centroid-d2:
	@mkdir -p $(D2_CHECKS_DIR)
	@$(PYTHON) scripts/gate_centroid.py $(D2_RESULTS)/6_final.def --gates u_regs. --max-um $(D2_GATE_REACH) \
	  --report $(D2_CHECKS_DIR)/gate_centroid.tsv | tail -n 1

gate-centroid-d2-bad:
	@mkdir -p $(D2_CHECKS_DIR)
	@if $(PYTHON) scripts/gate_centroid.py $(D2_RESULTS)/3_1_place_global.def --gates u_regs. \
	  --max-um $(D2_GATE_REACH) > $(D2_CHECKS_DIR)/gate_centroid_bad.log 2>&1; then \
	  echo "gate-centroid-d2-bad: the global placement passed"; exit 1; fi
	@tail -n 1 $(D2_CHECKS_DIR)/gate_centroid_bad.log
	@echo "gate-centroid-d2-bad: the global placement failed, as it must"

# FLOORPLAN AGAINST D
# D2 must fit D's slot, so its outline, rows and tracks, macros, pins and
# their order, and the grid on Metal5 and TopMetal1 with the supply pins
# must be those of d-4.
floorplan-compare-d2:
	@$(D2_FLOW) -s --eval 'floorplan-compare-d2-run: ; $$(PYTHON) scripts/floorplan_compare.py $(D_LAYOUT).def \
	  $(D2_RESULTS)/6_final.def --lef $$(SC_LEF) $$(ADDITIONAL_LEFS) --names D D2' floorplan-compare-d2-run

# OWN CHECKS
# checks-d2 runs D's own checks on D2's final layout, with the parasitics of
# D2's sign-off run, and the gates' and floorplan's checks above.  Every
# check runs even when one fails.
D2_LAYOUT     = $(D2_RESULTS)/6_final
D2_SIGNOFF    = build/signoff/regulus_ht_d2
D2_CHECK_VARS = D_LAYOUT=$(D2_LAYOUT) D_RESULTS=$(D2_RESULTS) D_CHECKS_DIR=$(D2_CHECKS_DIR) \
                D_SIGNOFF=$(D2_SIGNOFF) D_DESIGN=$(D2_DESIGN) D_RTL_FILES="$(D2_RTL_FILES)" \
                CLOCK_SPEF_DIR=$(D2_SIGNOFF)/parasitics

.PHONY: checks-d2 power-check-d2 path-groups-d2 handoff-d2 floorplan-compare-d2

checks-d2: d2-rtl
	@test -s $(D2_LAYOUT).def && test -s $(D2_LAYOUT).v || { echo "No layout of D2 at $(D2_LAYOUT)"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k scan-sim-d xcheck-d hold-share-d limits-d utilization-d clock-report-d \
	  $(D2_CHECK_VARS); status=$$?; \
	$(MAKE) --no-print-directory -k power-check-d2 gate-centroid-d2 floorplan-compare-d2 || status=1; \
	echo "checks-d2 took $$(( $$(date +%s) - start )) s"; \
	exit $$status

power-check-d2:
	$(PYTHON) scripts/power_sources.py $(D2_LAYOUT).def signoff/regulus_ht_d2.toml --check

# PATH GROUPS AND HAND-OFF VIEWS
path-groups-d2:
	@$(D2_FLOW) path-groups PATH_GROUPS_DB=$(D2_LAYOUT).odb PATH_GROUPS_SIGNOFF=$(D2_SIGNOFF) \
	  PATH_GROUPS_DIR=$(D2_CHECKS_DIR)/path_groups

handoff-d2:
	@$(D2_FLOW) handoff HANDOFF=build/handoff_d2 HANDOFF_LAYOUT=$(D2_RESULTS)
