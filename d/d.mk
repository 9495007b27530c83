# DERIVATIVE D
# D's RTL is C's patched RTL with d/rtl.patch applied on top, in a copy
# that design_d.json lists.  Included by the Makefile after eco/c/c.mk.
D_DESIGN     = design_d.json
D_RTL_DIR    = build/rtl_d
D_RTL_PATCH  = d/rtl.patch
D_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(D_DESIGN)"))["files"])' 2>/dev/null)
D_RTL_SUM    = $(D_RTL_DIR).sum
D_SYNTH_DIR  = build/synth_d
D_SRAM       = RM_IHPSG13_1P_1024x64_c2_bm_bist
D_KIT_MODELS = d/kit_models.f

.PHONY: d-rtl synth-d

d-rtl: $(D_RTL_SUM)

# PATCHED RTL
# Both patches are applied in a scratch folder of the process's own, and
# only files whose content changed are written, so that a fresh checkout
# reruns nothing downstream.
$(D_RTL_SUM): FORCE
	@scratch=$(D_RTL_DIR).new.$$$$; rm -rf $$scratch; mkdir -p $$scratch $(D_RTL_DIR); \
	cp rtl/*.sv $$scratch/; \
	patch -s -p2 -d $$scratch --no-backup-if-mismatch < $(C_RTL_PATCH) \
	  || { echo "$(C_RTL_PATCH) does not apply to rtl/"; rm -rf $$scratch; exit 1; }; \
	patch -s -p2 -d $$scratch --no-backup-if-mismatch < $(D_RTL_PATCH) \
	  || { echo "$(D_RTL_PATCH) does not apply to C's RTL"; rm -rf $$scratch; exit 1; }; \
	for file in $$scratch/*.sv; do \
	  cmp -s $$file $(D_RTL_DIR)/$$(basename $$file) || cp $$file $(D_RTL_DIR)/; \
	done; \
	rm -rf $$scratch
	$(call update_sum,md5sum $(C_RTL_PATCH) $(D_RTL_PATCH) $(D_RTL_FILES))

$(D_RTL_FILES): $(D_RTL_SUM) ;

# SYNTHESIS
synth-d: $(D_RTL_SUM)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(D_SYNTH_DIR) RTL_FILES="$(D_RTL_FILES)" \
	  SYNTH_SDC=constraints/regulus_ht_d_func.sdc SYNTH_SRAM=$(D_SRAM)

ifneq ($(SYNTH_DIR),$(D_SYNTH_DIR))
$(D_SYNTH_DIR)/regulus_ht.v: synth-d ;
endif

# LAYOUT
# Each target NAME-d runs make's NAME with D's settings, once D's RTL is there.
D_FLOW = $(MAKE) --no-print-directory FLOW_CONFIG=flow/config_d.mk

%-d: d-rtl
	@$(D_FLOW) $*

# OWN CHECKS
# checks-d runs our own checks on D's final layout with D's settings. Every
# check runs even when one fails.
D_RESULTS    = build/flow_d
D_LAYOUT     = $(D_RESULTS)/6_final
D_CHECKS_DIR = build/checks_d
D_SIGNOFF    = build/signoff/regulus_ht_d
D_SDC        = constraints/regulus_ht_d_func.sdc constraints/regulus_ht_d_shift.sdc

.PHONY: checks-d scan-chains-d scan-sim-d xcheck-d hold-share-d limits-d utilization-d clock-report-d \
        power-check-d power-compare-d spare-distance-d spare-distance-d-bad

checks-d: d-rtl
	@test -s $(D_LAYOUT).def && test -s $(D_LAYOUT).v || { echo "No layout of D at $(D_LAYOUT)"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k scan-sim-d xcheck-d hold-share-d limits-d utilization-d clock-report-d \
	  power-check-d power-compare-d spare-distance-d; status=$$?; \
	echo "checks-d took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# SCAN CHAINS
# The chains are traced in D's final netlist, each held to one clock change
# at most, at its lockup latch, and then shifted through in simulation.
scan-chains-d:
	@mkdir -p $(D_CHECKS_DIR)/scan
	@$(D_FLOW) -s --eval 'scan-chains-trace: ; $$(PYTHON) scripts/scan_chains_c.py $(D_LAYOUT).v \
	  --liberty $$(SLOW_LIB_FILES) --chains $$(SCAN_CHAINS) --lockup-cell $$(SCAN_LOCKUP_CELL) \
	  --not-last "$$(SCAN_NOT_LAST)" --leave-out "$$(SPARE_PREFIX)" --add-back $(SPARE_SCANNED) --report $(D_CHECKS_DIR)/scan/chains.log' \
	  scan-chains-trace

scan-sim-d: scan-chains-d
	@$(D_FLOW) scan-sim SCAN_NETLIST=$(D_LAYOUT).v SCAN_REPORT=$(D_CHECKS_DIR)/scan/chains.log \
	  SCAN_DIR=$(D_CHECKS_DIR)/scan KIT_MODELS=$(D_KIT_MODELS)

# UNKNOWN OUTPUTS AFTER RESET
# D's final netlist and its RTL, each with the clocks running through the
# power-up reset and with both clocks held low until the reset ends.
xcheck-d: d-rtl
	@status=0; \
	for source in netlist rtl; do \
	  if [ $$source = netlist ]; then files="$(D_LAYOUT).v"; else files="$(D_RTL_FILES)"; fi; \
	  for clocks in running stopped; do \
	    dir=$(D_CHECKS_DIR)/xcheck/$$source-$$clocks; \
	    mkdir -p $$dir; \
	    echo "Four-state run of the $$source, clocks $$clocks during the power-up reset"; \
	    $(PYTHON) scripts/xcheck_bench.py --design $(D_DESIGN) $$([ $$clocks = stopped ] && echo --clocks-stopped) \
	      --output $$dir/xcheck_tb.sv $$files || { status=1; continue; }; \
	    $(D_FLOW) -s xcheck -o xcheck-bench XCHECK_DIR=$$dir XCHECK_FILES="$$files" \
	      KIT_MODELS=$(D_KIT_MODELS) || status=1; \
	  done; \
	done; \
	exit $$status

# HOLD-BUFFER SHARE
hold-share-d:
	@$(D_FLOW) hold-share HOLD_DEF=$(D_LAYOUT).def

# RELIABILITY LIMITS
# D is built to B's limits, so the readiness count of hold endpoints and
# transitions over 1.0 ns must come out at none, on sign-off's parasitics.
limits-d:
	@$(D_FLOW) b-limits CHECK_LAYOUT=$(D_LAYOUT) CHECKS_DIR=$(D_CHECKS_DIR) READINESS_SDC="$(D_SDC)" \
	  READINESS_SPEF_DIR=$(D_SIGNOFF)/parasitics

# UTILIZATION
# On the plan's basis after global placement and as routed, beside A's,
# each with its own macros' views.
utilization-d:
	@$(D_FLOW) utilization UTILIZATION_PLAN_DEF=$(D_RESULTS)/3_1_place_global.def \
	  UTILIZATION_FINAL_DEF=$(D_LAYOUT).def
	@mkdir -p $(D_CHECKS_DIR)
	@$(MAKE) --no-print-directory -s utilization UTILIZATION_PLAN_DEF=build/flow/3_1_place_global.def \
	  UTILIZATION_FINAL_DEF=build/flow/6_final.def > $(D_CHECKS_DIR)/utilization_a.log 2>&1 \
	  || { cat $(D_CHECKS_DIR)/utilization_a.log; exit 1; }
	@echo "A, for comparison: build/flow/3_1_place_global.def and build/flow/6_final.def"
	@sed -n 's/^FIGURE /A: /p' $(D_CHECKS_DIR)/utilization_a.log

# SPARE CELLS
# Every spare kind must be in D's final layout, off the macros and their
# halos, and each register of the bridge, the register file and the
# line-buffer controller gets its distance to the nearest spare of each
# kind.  The bad inputs are the final DEF without its spares and one cut
# off inside its components, and both must fail.
D_SPARE_REGISTERS = --registers bridge 'u_reg_bridge.*' --registers register_file 'u_regs.*' \
                    --registers controller 'u_line_buffer.*' '!u_line_buffer.u_bank_*'
D_SPARE_DIR       = $(D_CHECKS_DIR)/spares

spare-distance-d:
	@$(D_FLOW) spare-distance SPARE_DEF=$(D_LAYOUT).def SPARE_REGISTERS="$(D_SPARE_REGISTERS)" \
	  SPARE_REPORT=$(D_SPARE_DIR)/distance.tsv

spare-distance-d-bad:
	@mkdir -p $(D_SPARE_DIR)
	@awk '/^COMPONENTS / {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && $$1 == "-" && index($$2, "$(SPARE_PREFIX)") == 1 {next} {print}' $(D_LAYOUT).def > $(D_SPARE_DIR)/no_spares.def
	@kept=$$(awk '/^COMPONENTS / {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" {count++} \
	  END {print count}' $(D_SPARE_DIR)/no_spares.def); \
	sed -i "s/^COMPONENTS [0-9]* ;/COMPONENTS $$kept ;/" $(D_SPARE_DIR)/no_spares.def
	@awk '{print} /^COMPONENTS / {inside = 1} inside && ++count > 1000 {exit}' $(D_LAYOUT).def > $(D_SPARE_DIR)/cut.def
	@status=0; \
	for bad in no_spares cut; do \
	  echo "Bad input $(D_SPARE_DIR)/$$bad.def"; \
	  if $(D_FLOW) -s spare-distance SPARE_DEF=$(D_SPARE_DIR)/$$bad.def SPARE_REGISTERS="$(D_SPARE_REGISTERS)" \
	      SPARE_REPORT=$(D_SPARE_DIR)/$$bad.tsv > $(D_SPARE_DIR)/$$bad.log 2>&1; then \
	    echo "spare-distance passed on $$bad.def"; status=1; \
	  fi; \
	  grep '^FAIL' $(D_SPARE_DIR)/$$bad.log | head -n 4; \
	done; \
	test $$status -eq 0 && echo "spare-distance-d-bad: both bad inputs failed"

# CLOCK TREES
# Skew within the tree's bound, and every SRAM clock pin leading its capture
# registers by D's SRAM_CLOCK_LEAD at slow, on sign-off's parasitics.
clock-report-d:
	@$(D_FLOW) clock-report CHECK_LAYOUT=$(D_LAYOUT) CLOCK_REPORT_DIR=$(D_CHECKS_DIR)/clocks

# POWER SOURCES, POWER AND IR BESIDE A
power-check-d:
	$(PYTHON) scripts/power_sources.py $(D_LAYOUT).def signoff/regulus_ht_d.toml --check

# A's figures come from a sign-off run of A, whole or of its power and ir
# checks alone.
D_POWER_REFERENCE ?= build/signoff/regulus_ht/report.json

power-compare-d:
	$(PYTHON) scripts/power_compare.py --reference $(D_POWER_REFERENCE) --report $(D_SIGNOFF)/report.json
