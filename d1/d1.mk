# REVISION D1
# D1's RTL is D's RTL with d1/rtl.patch applied on top, in a copy that
# design_d1.json lists.  Included by the Makefile after d/d.mk.
D1_DESIGN     = design_d1.json
D1_RTL_DIR    = build/rtl_d1
D1_RTL_PATCH  = d1/rtl.patch
D1_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(D1_DESIGN)"))["files"])' 2>/dev/null)
D1_RTL_SUM    = $(D1_RTL_DIR).sum

.PHONY: d1-rtl

d1-rtl: $(D1_RTL_SUM)

# PATCHED RTL
# Only files whose content changed are written, as for D.
$(D1_RTL_SUM): $(D_RTL_SUM) FORCE
	@scratch=$(D1_RTL_DIR).new.$$$$; rm -rf $$scratch; mkdir -p $$scratch $(D1_RTL_DIR); \
	cp $(D_RTL_DIR)/*.sv $$scratch/; \
	patch -s -p2 -d $$scratch --no-backup-if-mismatch < $(D1_RTL_PATCH) \
	  || { echo "$(D1_RTL_PATCH) does not apply to D's RTL"; rm -rf $$scratch; exit 1; }; \
	for file in $$scratch/*.sv; do \
	  cmp -s $$file $(D1_RTL_DIR)/$$(basename $$file) || cp $$file $(D1_RTL_DIR)/; \
	done; \
	rm -rf $$scratch
	$(call update_sum,md5sum $(D1_RTL_PATCH) $(D1_RTL_FILES))

$(D1_RTL_FILES): $(D1_RTL_SUM) ;

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence compares D1's routed netlist with it.
D1_SYNTH_DIR = build/synth_d1

.PHONY: synth-d1

synth-d1: $(D1_RTL_SUM)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(D1_SYNTH_DIR) RTL_FILES="$(D1_RTL_FILES)" \
	  SYNTH_SDC=constraints/regulus_ht_d_func.sdc SYNTH_SRAM=$(D_SRAM)
-include d1/eco.mk

# OWN CHECKS
# checks-d1 runs D's own checks on D1's final layout, with the spare flop
# that the ECO stitched counted again in the scan checks, and the layer
# comparison against d-4.  Every check runs even when one fails.
D1_LAYOUT     = $(D1_RESULTS)/6_final
D1_CHECKS_DIR = build/checks_d1
D1_SIGNOFF    = build/signoff/regulus_ht_d1
D1_SCANNED    = $(shell awk '$$1 == "flop" {print $$2}' $(D1_RESULTS)/used_spares.txt 2>/dev/null)
D1_CHECK_VARS = D_LAYOUT=$(D1_LAYOUT) D_CHECKS_DIR=$(D1_CHECKS_DIR) D_SIGNOFF=$(D1_SIGNOFF) \
                D_DESIGN=$(D1_DESIGN) D_RTL_FILES="$(D1_RTL_FILES)" CLOCK_SPEF_DIR=$(D1_SIGNOFF)/parasitics \
                SPARE_SCANNED="$(D1_SCANNED)"

.PHONY: checks-d1 power-check-d1

checks-d1: d1-rtl
	@test -s $(D1_LAYOUT).def && test -s $(D1_LAYOUT).v || { echo "No layout of D1 at $(D1_LAYOUT)"; exit 1; }
	@test -n "$(D1_SCANNED)" || { echo "No stitched spare flop in $(D1_RESULTS)/used_spares.txt"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k scan-sim-d xcheck-d hold-share-d limits-d utilization-d clock-report-d \
	  $(D1_CHECK_VARS); status=$$?; \
	$(MAKE) --no-print-directory power-check-d1 layer-compare-d1 || status=1; \
	echo "checks-d1 took $$(( $$(date +%s) - start )) s"; \
	exit $$status

power-check-d1:
	$(PYTHON) scripts/power_sources.py $(D1_LAYOUT).def signoff/regulus_ht_d1.toml --check

# PATH GROUPS AND HAND-OFF VIEWS
# D's reports and views, taken from D1's layout with the parasitics of D1's
# sign-off run.
.PHONY: path-groups-d1 handoff-d1

path-groups-d1:
	@$(D_FLOW) path-groups PATH_GROUPS_DB=$(D1_LAYOUT).odb PATH_GROUPS_SIGNOFF=$(D1_SIGNOFF) \
	  PATH_GROUPS_DIR=$(D1_CHECKS_DIR)/path_groups

handoff-d1:
	@$(D_FLOW) handoff HANDOFF=build/handoff_d1 HANDOFF_LAYOUT=$(D1_RESULTS)
