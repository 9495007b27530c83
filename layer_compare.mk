# LAYER COMPARISON
# Compares two GDS files layer by layer and passes when they differ on the
# metal and via layers alone, as a metal-only revision may. By default it
# compares D1's GDS with D's, which are the same file now that D1's layout
# is D's. The layer map comes from the kit under PDK_ROOT.
LAYER_COMPARE_DIR      = build/layer_compare
LAYER_COMPARE_TOP     ?= regulus_ht
LAYER_COMPARE_BASE    ?= build/flow_d/6_final.gds
LAYER_COMPARE_REVISED ?= build/flow_d1/6_final.gds
LAYER_COMPARE_REPORT  ?= $(LAYER_COMPARE_DIR)/d1.rpt
LAYER_COMPARE_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: layer-compare-d1 layer-compare-bad

layer-compare-d1:
	$(LAYER_COMPARE_PYTHON) scripts/layer_compare.py $(LAYER_COMPARE_BASE) $(LAYER_COMPARE_REVISED) \
	  $(LAYER_COMPARE_TOP) $(LAYER_COMPARE_REPORT)

# BAD INPUTS
# Copies of one GDS with an inverter moved and with another's master
# swapped must each fail and name that instance. A copy with one Metal2 and
# one Via1 shape added must pass and list those two masks, so that the
# failures are not the comparison failing on any copy at all.
LAYER_COMPARE_BAD_FROM ?= $(LAYER_COMPARE_BASE)
LAYER_COMPARE_BAD_DIR   = $(LAYER_COMPARE_DIR)/bad

layer-compare-bad:
	@rm -rf $(LAYER_COMPARE_BAD_DIR)
	$(LAYER_COMPARE_PYTHON) scripts/layer_compare_bad.py $(LAYER_COMPARE_BAD_FROM) $(LAYER_COMPARE_TOP) \
	  $(LAYER_COMPARE_BAD_DIR)
	@failed=0; \
	for copy in moved:1 swapped:1 metal:0; do \
	  name=$${copy%:*}; expected=$${copy#*:}; \
	  $(LAYER_COMPARE_PYTHON) scripts/layer_compare.py $(LAYER_COMPARE_BAD_FROM) $(LAYER_COMPARE_BAD_DIR)/$$name.gds \
	    $(LAYER_COMPARE_TOP) $(LAYER_COMPARE_BAD_DIR)/$$name.rpt; \
	  status=$$?; \
	  if [ $$status -ne $$expected ]; then \
	    echo "FAIL $$name: the comparison exited with $$status, not $$expected"; failed=1; continue; \
	  fi; \
	  while read -r pattern; do \
	    grep -qE -- "$$pattern" $(LAYER_COMPARE_BAD_DIR)/$$name.rpt \
	      || { echo "FAIL $$name: no line of $(LAYER_COMPARE_BAD_DIR)/$$name.rpt matches '$$pattern'"; failed=1; }; \
	  done < $(LAYER_COMPARE_BAD_DIR)/$$name.expect; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS layer-compare-bad: moved and swapped copies fail, the metal edit passes"; fi; \
	exit $$failed
