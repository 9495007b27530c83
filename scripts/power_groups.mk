# POWER BY MODULE AND REGISTER GROUP
# Reads sign-off's power table and workload activity of a signed-off run,
# with the final netlist of its layout.  D's inputs are copied once, so that
# a later sign-off run of D does not change the figures of the record.
POWER_GROUPS_DIR     = build/power_groups
POWER_GROUPS_D2_DIR  = build/power_groups_d2
POWER_GROUPS_LIB    ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_GROUPS_PLANNED = 'u_regs.staged_*' u_regs.line_length u_regs.entry_enable u_regs.low_limit \
                       u_regs.high_limit u_regs.entry_color u_regs.entry_code u_regs.rdata_hold

.PHONY: power-groups-d power-groups-d2 power-groups-bad

# $(1) inputs folder, $(2) netlist, $(3) DEF, $(4) tables folder, $(5) label, $(6) further options
define power_groups
$(PYTHON) scripts/power_groups.py --label $(5) --instances $(1)/power/instances.tsv \
  --activity $(1)/activity.tcl --report $(1)/report.json --netlist $(2) --layout $(3) \
  --liberty $(POWER_GROUPS_LIB) $(1)/power/macro0.lib --source $(1) --output $(4) $(6)
endef

# D
POWER_GROUPS_D_INPUTS = $(POWER_GROUPS_DIR)/d

$(POWER_GROUPS_D_INPUTS)/report.json: | build/signoff/regulus_ht_d/report.json
	@mkdir -p $(@D)
	cp -r build/signoff/regulus_ht_d/power $(@D)/
	cp build/signoff/regulus_ht_d/activity/activity.tcl $(@D)/
	cp build/signoff/regulus_ht_d/report.json $@

POWER_GROUPS_D = $(call power_groups,$(POWER_GROUPS_D_INPUTS),build/flow_d/6_final.v,build/flow_d/6_final.def,$(POWER_GROUPS_DIR)/tables,D,--planned $(POWER_GROUPS_PLANNED))

power-groups-d: $(POWER_GROUPS_D_INPUTS)/report.json
	@$(POWER_GROUPS_D)

$(POWER_GROUPS_DIR)/tables/summary.tsv: $(POWER_GROUPS_D_INPUTS)/report.json scripts/power_groups.py
	@$(POWER_GROUPS_D)

# D2
# D2's copy follows its sign-off run, and D's tables are the baseline.
POWER_GROUPS_D2_INPUTS = $(POWER_GROUPS_D2_DIR)/d2

$(POWER_GROUPS_D2_INPUTS)/report.json: build/signoff/regulus_ht_d2/report.json
	@mkdir -p $(@D)
	rm -rf $(@D)/power
	cp -r build/signoff/regulus_ht_d2/power $(@D)/
	cp build/signoff/regulus_ht_d2/activity/activity.tcl $(@D)/
	cp $< $@

power-groups-d2: $(POWER_GROUPS_D2_INPUTS)/report.json $(POWER_GROUPS_DIR)/tables/summary.tsv
	@$(call power_groups,$(POWER_GROUPS_D2_INPUTS),build/flow_d2/6_final.v,build/flow_d2/6_final.def,$(POWER_GROUPS_D2_DIR)/tables,D2,--baseline $(POWER_GROUPS_DIR)/tables)

# BROKEN INPUTS
# Each case spoils one input of D's and must fail for its own reason.
POWER_GROUPS_BAD = $(POWER_GROUPS_DIR)/bad

power-groups-bad: $(POWER_GROUPS_D_INPUTS)/report.json
	@rm -rf $(POWER_GROUPS_BAD); mkdir -p $(POWER_GROUPS_BAD)
	@for case in cut_line missing_module activity_line total_off; do \
	  mkdir -p $(POWER_GROUPS_BAD)/$$case; cp -r $(POWER_GROUPS_D_INPUTS)/* $(POWER_GROUPS_BAD)/$$case/; \
	done
	@awk 'NR == 5000 { print substr($$0, 1, 30); next } { print }' $(POWER_GROUPS_D_INPUTS)/power/instances.tsv \
	  > $(POWER_GROUPS_BAD)/cut_line/power/instances.tsv
	@awk '$$1 != "wire" && /^ [a-z0-9_]+ \\u_output_stage\./ { skip = 1 } !skip { print } skip && /\);$$/ { skip = 0 }' \
	  build/flow_d/6_final.v > $(POWER_GROUPS_BAD)/missing_module/6_final.v
	@sed '20000s/ {/ {x/' $(POWER_GROUPS_D_INPUTS)/activity.tcl > $(POWER_GROUPS_BAD)/activity_line/activity.tcl
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.01; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_GROUPS_D_INPUTS)/report.json $(POWER_GROUPS_BAD)/total_off/report.json
	@failed=0; \
	for pair in "cut_line:instances.tsv:5000" "missing_module:instance u_output_stage." "activity_line:activity.tcl:20000" \
	            "total_off:power_mw: tables give"; do \
	  case=$${pair%%:*}; reason=$${pair#*:}; netlist=build/flow_d/6_final.v; \
	  test $$case = missing_module && netlist=$(POWER_GROUPS_BAD)/missing_module/6_final.v; \
	  log=$(POWER_GROUPS_BAD)/$$case.log; \
	  if $(call power_groups,$(POWER_GROUPS_BAD)/$$case,$$netlist,build/flow_d/6_final.def,$(POWER_GROUPS_BAD)/$$case/tables,bad) \
	     > $$log 2>&1; then \
	    echo "FAIL power-groups-bad $$case: the script passed"; failed=1; \
	  elif grep -q "^POWER-GROUPS FAIL" $$log && grep -qF "$$reason" $$log; then \
	    echo "PASS power-groups-bad $$case: $$(grep -m 1 -F "$$reason" $$log | sed 's/^ *//')"; \
	  else \
	    echo "FAIL power-groups-bad $$case: failed for another reason, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
