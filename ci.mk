# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the closing line counts them.
CI_DIR ?= build/ci

CI_STEPS = ci-model ci-vectors ci-function ci-flow ci-equiv ci-early ci-layout ci-checks ci-handoff ci-signoff-layout

.PHONY: ci $(CI_STEPS)

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; tail -n 40 $(CI_DIR)/$$step.log; \
	  fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/test_model.py

# The committed vectors must be what the model writes now.
ci-vectors:
	rm -rf $(CI_DIR)/cases
	python3 model/gen_cases.py --out $(CI_DIR)/cases
	diff -r tests/cases $(CI_DIR)/cases

ci-function:
	signoff run signoff/regulus_ht.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_DIR)/function | tee $(CI_DIR)/function.txt
	tail -n 1 $(CI_DIR)/function.txt | grep -q '^SIGNOFF PARTIAL'

ci-flow: flow-ci

# The proof takes the final netlist, the last that the flow writes.
ci-equiv: gds
	$(MAKE) equiv EQUIV_NETLIST=$(RESULTS)/6_final.v

ci-early: flow-ci
	signoff run signoff/regulus_ht.toml --early $(RESULTS)/3_3_place_detail.def -j $(THREADS) \
	  --out $(CI_DIR)/early | tee $(CI_DIR)/early.txt
	tail -n 1 $(CI_DIR)/early.txt | grep -q '^SIGNOFF PARTIAL'

# The routed layout, to GDS, with the project's own checks and the hand-off
# views on it.
ci-layout: gds

ci-checks: gds
	$(MAKE) checks

ci-handoff: gds
	$(MAKE) handoff

# Sign-off's checks of the routed layout that take minutes.  DRC, LVS and the
# gate-level simulation take over half an hour together and run in
# make signoff only.
CI_LAYOUT_CHECKS = structure,placement,antenna,crossings,grid,equiv,macros,parasitics,electrical,corners,slack,constrained,clocks,sdc,exceptions,routing,power,ir

ci-signoff-layout: gds
	signoff run signoff/regulus_ht.toml --only $(CI_LAYOUT_CHECKS) -j $(THREADS) \
	  --out $(CI_DIR)/layout | tee $(CI_DIR)/layout.txt
	tail -n 1 $(CI_DIR)/layout.txt | grep -q '^SIGNOFF PARTIAL'
