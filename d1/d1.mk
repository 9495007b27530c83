# REVISION D1
# D1's RTL is D's RTL, which carries D1's wait since every level took it
# into the register bridge.  d1/rtl.patch, the wait as D1 first added it to
# D, stays beside it and is no longer applied.  The copy is the one that
# design_d1.json lists.  Included by the Makefile after d/d.mk.
D1_DESIGN     = design_d1.json
D1_RTL_DIR    = build/rtl_d1
D1_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(D1_DESIGN)"))["files"])' 2>/dev/null)
D1_RTL_SUM    = $(D1_RTL_DIR).sum

.PHONY: d1-rtl

d1-rtl: $(D1_RTL_SUM)

# COPIED RTL
# Only files whose content changed are written, as for D.
$(D1_RTL_SUM): $(D_RTL_SUM) FORCE
	@mkdir -p $(D1_RTL_DIR)
	@for file in $(D_RTL_DIR)/*.sv; do \
	  cmp -s $$file $(D1_RTL_DIR)/$$(basename $$file) || cp $$file $(D1_RTL_DIR)/; \
	done
	$(call update_sum,md5sum $(D1_RTL_FILES))

$(D1_RTL_FILES): $(D1_RTL_SUM) ;

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence compares D1's routed netlist with it.
D1_SYNTH_DIR = build/synth_d1

.PHONY: synth-d1

synth-d1: $(D1_RTL_SUM)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(D1_SYNTH_DIR) RTL_FILES="$(D1_RTL_FILES)" \
	  SYNTH_SDC=constraints/regulus_ht_d_func.sdc SYNTH_SRAM=$(D_SRAM)

# LAYOUT
# D1's RTL is D's, so D1's layout is D's: gds-d1 copies D's final files
# into D1's folder.  D1's metal-only ECO on D's layout d-4 (d1/eco.mk and
# d1/eco/) is no longer built; it last ran at commit cb99280.
D1_RESULTS = build/flow_d1

.PHONY: gds-d1

gds-d1: gds-d
	@mkdir -p $(D1_RESULTS)
	@for file in $(D_RESULTS)/6_*; do \
	  cmp -s $$file $(D1_RESULTS)/$$(basename $$file) || cp $$file $(D1_RESULTS)/; \
	done
	@echo "D1's layout is D's: DEF sha256 $$(sha256sum < $(D1_RESULTS)/6_final.def | cut -c1-16)..."

# OWN CHECKS
# checks-d1 runs D's own checks on D1's layout.  Every check runs even when
# one fails.
D1_LAYOUT     = $(D1_RESULTS)/6_final
D1_CHECKS_DIR = build/checks_d1
D1_SIGNOFF    = build/signoff/regulus_ht_d1
D1_CHECK_VARS = D_LAYOUT=$(D1_LAYOUT) D_CHECKS_DIR=$(D1_CHECKS_DIR) D_SIGNOFF=$(D1_SIGNOFF) \
                D_DESIGN=$(D1_DESIGN) D_RTL_FILES="$(D1_RTL_FILES)" CLOCK_SPEF_DIR=$(D1_SIGNOFF)/parasitics

.PHONY: checks-d1 power-check-d1

checks-d1: d1-rtl
	@test -s $(D1_LAYOUT).def && test -s $(D1_LAYOUT).v || { echo "No layout of D1 at $(D1_LAYOUT)"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k scan-sim-d xcheck-d hold-share-d limits-d utilization-d clock-report-d \
	  $(D1_CHECK_VARS); status=$$?; \
	$(MAKE) --no-print-directory power-check-d1 || status=1; \
	$(MAKE) --no-print-directory same-layout-d1 || status=1; \
	echo "checks-d1 took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# D1's layout must be D's: no cell added, resized, moved or rewired
.PHONY: same-layout-d1

same-layout-d1:
	@for ext in def v gds; do \
	  test -s $(D_LAYOUT).$$ext || { echo "same-layout-d1: no $(D_LAYOUT).$$ext"; exit 1; }; \
	  cmp -s $(D_LAYOUT).$$ext $(D1_LAYOUT).$$ext \
	    || { echo "same-layout-d1: FAIL, $(D1_LAYOUT).$$ext differs from D's"; exit 1; }; \
	done
	@echo "same-layout-d1: PASS, D1's final DEF, netlist and GDS equal D's"

power-check-d1:
	$(PYTHON) scripts/power_sources.py $(D1_LAYOUT).def signoff/regulus_ht_d1.toml --check

# PATH GROUPS AND HAND-OFF VIEWS
# D's reports and views, taken from D1's layout with the parasitics of D1's
# sign-off run.
.PHONY: path-groups-d1 handoff-d1

path-groups-d1:
	@$(D_FLOW) path-groups PATH_GROUPS_DB=$(D1_LAYOUT).odb PATH_GROUPS_SIGNOFF=$(D1_SIGNOFF) \
	  PATH_GROUPS_DIR=$(D1_CHECKS_DIR)/path_groups

handoff-d1: gds-d1
	@$(D_FLOW) handoff HANDOFF=build/handoff_d1 HANDOFF_LAYOUT=$(D1_RESULTS)
