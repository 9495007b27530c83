# CONTINUOUS INTEGRATION
# Seven lanes run side by side: the function checks with the ENABLE-fall
# test of every level, revision C's function checks, derivative D's function
# checks and placement with D2's placement and early checks behind it,
# revision D1's function checks and early checks, revision D2's function
# checks and proof against D1, revision A's layout and, once A's GDS is
# built, revision B's ECO with C's on top of it beside the 130 MHz grade,
# which runs to detailed placement.  Each step runs even when an earlier one
# failed, and the closing line counts them.
CI_DIR ?= build/ci

CI_FUNCTION_STEPS = ci-model ci-vectors ci-function ci-bench-sims ci-mutants ci-enable-fall
CI_BUILD_STEPS    = ci-flow ci-early ci-layout
CI_A_STEPS        = ci-equiv ci-checks ci-handoff ci-signoff-layout ci-reports ci-layer-compare
CI_B_STEPS        = ci-eco ci-equiv-b ci-checks-b ci-signoff-layout-b ci-eco-c ci-early-c
CI_C_STEPS        = ci-function-c ci-tests-c ci-proof-c
CI_GRADE_STEPS    = ci-grade-function ci-grade-place ci-grade-early ci-grade-floorplan ci-grade-scan
CI_D_STEPS        = ci-function-d ci-bench-d ci-bank-d ci-survivors-d ci-place-d ci-early-d ci-early-d1 ci-place-d2 ci-early-d2
CI_D1_STEPS       = ci-function-d1 ci-tests-d1 ci-proof-d1
CI_D2_STEPS       = ci-function-d2 ci-proof-d2

.PHONY: ci ci-lane-function ci-lane-layout ci-lane-a ci-lane-b ci-lane-grade \
        ci-lane-c ci-lane-d ci-lane-d1 ci-lane-d2 $(CI_FUNCTION_STEPS) $(CI_BUILD_STEPS) $(CI_A_STEPS) $(CI_B_STEPS) \
        $(CI_GRADE_STEPS) $(CI_C_STEPS) $(CI_D_STEPS) $(CI_D1_STEPS) $(CI_D2_STEPS)

# $(1) steps, each logged to CI_DIR/STEP.log and judged in CI_DIR/verdicts.txt
define ci_steps
	@for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -j 1 $$step > $(CI_DIR)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_DIR)/verdicts.txt; \
	done
endef

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 6 ci-lane-function ci-lane-c ci-lane-d ci-lane-d1 ci-lane-d2 ci-lane-layout; \
	for step in $$(awk '$$1 == "FAIL" { print $$2 }' $(CI_DIR)/verdicts.txt); do \
	  echo "---- $$step"; tail -n 40 $(CI_DIR)/$$step.log; \
	done; \
	passed=$$(grep -c '^PASS' $(CI_DIR)/verdicts.txt); failed=$$(grep -c '^FAIL' $(CI_DIR)/verdicts.txt); \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_FUNCTION_STEPS) $(CI_BUILD_STEPS) $(CI_A_STEPS) $(CI_B_STEPS) $(CI_GRADE_STEPS) $(CI_C_STEPS) $(CI_D_STEPS) $(CI_D1_STEPS) $(CI_D2_STEPS))

ci-lane-function:
	$(call ci_steps,$(CI_FUNCTION_STEPS))

ci-lane-c:
	$(call ci_steps,$(CI_C_STEPS))

ci-lane-d:
	$(call ci_steps,$(CI_D_STEPS))

ci-lane-d1:
	$(call ci_steps,$(CI_D1_STEPS))

ci-lane-d2:
	$(call ci_steps,$(CI_D2_STEPS))

# A and B share A's GDS, so their lanes start only once it is built; without
# it their steps are counted as failed and not run, rather than building it twice.
ci-lane-layout:
	$(call ci_steps,$(CI_BUILD_STEPS))
	@if grep -q '^PASS ci-layout' $(CI_DIR)/verdicts.txt; then \
	  $(MAKE) --no-print-directory -j 3 ci-lane-a ci-lane-b ci-lane-grade; \
	else \
	  for step in $(CI_A_STEPS) $(CI_B_STEPS) $(CI_GRADE_STEPS); do \
	    echo "not run: A's GDS is missing" > $(CI_DIR)/$$step.log; echo "FAIL $$step (0 s)" | tee -a $(CI_DIR)/verdicts.txt; \
	  done; \
	fi

ci-lane-a:
	$(call ci_steps,$(CI_A_STEPS))

ci-lane-b:
	$(call ci_steps,$(CI_B_STEPS))

ci-lane-grade:
	$(call ci_steps,$(CI_GRADE_STEPS))

# FUNCTION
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

ci-bench-sims:
	$(MAKE) --no-print-directory bench-sims BENCH_DIR=$(CI_DIR)/bench
	$(MAKE) --no-print-directory bench-sims BENCH_DIR=$(CI_DIR)/bench_130 BENCH_PERIOD=7.692

# The proofs of the surviving mutants, the select's and the register
# accesses' bench checks, and the broken copies that those checks must catch.
ci-mutants:
	$(MAKE) --no-print-directory mutant-proofs select-checks broken-copies MUTANT_DIR=$(CI_DIR)/mutants \
	  SELECT_CHECK_DIR=$(CI_DIR)/mutants/select
	$(MAKE) --no-print-directory access-checks access-checks-broken ACCESS_CHECK_DIR=$(CI_DIR)/access

# REVISION A
# The pixel taken on the edge after ENABLE falls, at every level, and the
# unmended input stage, which must fail at every level
ci-enable-fall:
	$(MAKE) --no-print-directory enable-fall enable-fall-c enable-fall-d enable-fall-d1 enable-fall-d2 enable-fall-bad

ci-flow: flow-ci

ci-early: flow-ci
	signoff run signoff/regulus_ht.toml --early $(RESULTS)/3_3_place_detail.def -j $(THREADS) \
	  --out $(CI_DIR)/early | tee $(CI_DIR)/early.txt
	tail -n 1 $(CI_DIR)/early.txt | grep -q '^SIGNOFF PARTIAL'

ci-layout: gds

# The proof takes the final netlist, the last that the flow writes.
ci-equiv: gds
	$(MAKE) equiv EQUIV_NETLIST=$(RESULTS)/6_final.v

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

# Path groups and clocks on the parasitics of the run above
ci-reports: gds
	$(MAKE) --no-print-directory path-groups PATH_GROUPS_SIGNOFF=$(CI_DIR)/layout PATH_GROUPS_DIR=$(CI_DIR)/path_groups
	$(MAKE) --no-print-directory clock-report CLOCK_SPEF_DIR=$(CI_DIR)/layout/parasitics \
	  CLOCK_REPORT_DIR=$(CI_DIR)/clocks

# The layer comparison of a metal-only revision must fail on a copy of A's
# GDS with one cell moved and on one with a master swapped.
ci-layer-compare: gds
	$(MAKE) --no-print-directory layer-compare-bad LAYER_COMPARE_BAD_FROM=$(RESULTS)/6_final.gds

# REVISION B
ci-eco: gds
	$(MAKE) --no-print-directory gds-b

ci-equiv-b: gds-b
	$(MAKE) --no-print-directory equiv-b

ci-checks-b: gds-b
	$(MAKE) --no-print-directory checks-b

ci-signoff-layout-b: gds-b
	signoff run signoff/regulus_ht_b.toml --only frozen,$(CI_LAYOUT_CHECKS) -j $(THREADS) \
	  --out $(CI_DIR)/layout_b | tee $(CI_DIR)/layout_b.txt
	tail -n 1 $(CI_DIR)/layout_b.txt | grep -q '^SIGNOFF PARTIAL'

# REVISION C
# The patch applies and C's RTL runs the bench, the held-request test passes
# on C, its slow host included, and fails on B's RTL, every broken copy and a
# host that lowers reg_req late, the patched RTL with its repeat signal held low equals the released
# RTL, and the own mutants that survive the tests are proved equivalent.  C's ECO then runs on
# B's layout, and its constraints are held to the limits on its layout.
ci-function-c:
	$(MAKE) --no-print-directory c-rtl
	signoff run signoff/regulus_ht_c.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI_DIR)/function_c | tee $(CI_DIR)/function_c.txt
	tail -n 1 $(CI_DIR)/function_c.txt | grep -q '^SIGNOFF PARTIAL'

ci-tests-c:
	$(MAKE) --no-print-directory access-checks-c held-request-c held-request-broken held-request-late-host \
	  held-request-slow-host

ci-proof-c:
	$(MAKE) --no-print-directory proof-c-released C_PROOF_DIR=$(CI_DIR)/proof_c
	$(MAKE) --no-print-directory mutant-proofs-c

ci-eco-c: gds-b
	$(MAKE) --no-print-directory gds-c

ci-early-c: gds-b
	signoff run signoff/regulus_ht_c.toml --early build/flow_c/6_final.def -j $(THREADS) \
	  --out $(CI_DIR)/early_c | tee $(CI_DIR)/early_c.txt
	tail -n 1 $(CI_DIR)/early_c.txt | grep -q '^SIGNOFF PARTIAL'

# 130 MHZ GRADE
# The grade shares A's RTL, so of the function checks only its bench runs
# again, at its own period. Its layout runs to global placement.
ci-grade-function:
	signoff run signoff/regulus_ht_130.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI_DIR)/grade_function | tee $(CI_DIR)/grade_function.txt
	tail -n 1 $(CI_DIR)/grade_function.txt | grep -q '^SIGNOFF PARTIAL'

ci-grade-place:
	$(MAKE) --no-print-directory place-130

ci-grade-early: ci-grade-place
	signoff run signoff/regulus_ht_130.toml --early build/flow_130/3_3_place_detail.def -j $(THREADS) \
	  --out $(CI_DIR)/grade_early | tee $(CI_DIR)/grade_early.txt
	tail -n 1 $(CI_DIR)/grade_early.txt | grep -q '^SIGNOFF PARTIAL'

ci-grade-floorplan: ci-grade-place
	$(MAKE) --no-print-directory floorplan-compare FLOORPLAN_A=$(RESULTS)/3_3_place_detail.def \
	  FLOORPLAN_GRADE=build/flow_130/3_3_place_detail.def

ci-grade-scan: ci-grade-place
	$(MAKE) --no-print-directory scan-sim-130 SCAN_NETLIST=build/flow_130/3_3_place_detail.v \
	  SCAN_DIR=$(CI_DIR)/grade_scan

# DERIVATIVE D
# D's patch applies and its RTL runs the bench in both simulators and the
# bank-boundary test, which fails on its broken copies, and sign-off's
# surviving mutants are proved or caught. D's layout runs to
# detailed placement, where the floorplan check and sign-off's early checks
# judge it.
ci-function-d:
	$(MAKE) --no-print-directory d-rtl
	signoff run signoff/regulus_ht_d.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI_DIR)/function_d | tee $(CI_DIR)/function_d.txt
	tail -n 1 $(CI_DIR)/function_d.txt | grep -q '^SIGNOFF PARTIAL'

ci-bench-d:
	$(MAKE) --no-print-directory bench-d

ci-bank-d:
	$(MAKE) --no-print-directory bank-boundary-d bank-boundary-broken-d

# Sign-off's survivors on D: two proved equivalent, two caught by C's
# held-request test on D's RTL
ci-survivors-d:
	$(MAKE) --no-print-directory mutant-proofs-d survivors-d

ci-place-d:
	$(MAKE) --no-print-directory place-d
	$(MAKE) --no-print-directory check-floorplan-d

ci-early-d: ci-place-d
	signoff run signoff/regulus_ht_d.toml --early build/flow_d/3_3_place_detail.def -j $(THREADS) \
	  --out $(CI_DIR)/early_d | tee $(CI_DIR)/early_d.txt
	tail -n 1 $(CI_DIR)/early_d.txt | grep -q '^SIGNOFF PARTIAL'

# D1's RTL and layout are D's, so D1's constraints are held to its limits
# on D's placed DEF.
ci-early-d1: ci-place-d
	signoff run signoff/regulus_ht_d1.toml --early build/flow_d/3_3_place_detail.def -j $(THREADS) \
	  --out $(CI_DIR)/early_d1 | tee $(CI_DIR)/early_d1.txt
	tail -n 1 $(CI_DIR)/early_d1.txt | grep -q '^SIGNOFF PARTIAL'

# REVISION D1
# D1's RTL is D's. It runs the bench in both simulators with D1's access
# checker, which must report each bad input, and the held-request test. The
# slow-host groups pass on A's, D's and D1's RTL and fail on every bridge
# without the wait, and the register port's proofs on D1 pass and fail on
# their bad inputs.
ci-function-d1:
	$(MAKE) --no-print-directory d1-rtl
	signoff run signoff/regulus_ht_d1.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI_DIR)/function_d1 | tee $(CI_DIR)/function_d1.txt
	tail -n 1 $(CI_DIR)/function_d1.txt | grep -q '^SIGNOFF PARTIAL'

ci-tests-d1:
	$(MAKE) --no-print-directory bench-d1 access-checks-d1 access-checks-d1-bad held-request-d1 \
	  held-request-slow-host-d held-request-slow-host-a held-request-slow-host-bad

ci-proof-d1:
	$(MAKE) --no-print-directory port-proof-d1 port-proof-d1-bad

# REVISION D2
# D2's patch applies on D1's RTL and runs the bench with sign-off's own
# runner, its RTL is proved equal to D1's with its bad inputs failing, and
# its netlist is placed with D's pins once D's lane has placed D.
ci-function-d2:
	$(MAKE) --no-print-directory d2-rtl
	signoff run signoff/regulus_ht_d2.toml --only lock,design,bench -j $(THREADS) \
	  --out $(CI_DIR)/function_d2 | tee $(CI_DIR)/function_d2.txt
	tail -n 1 $(CI_DIR)/function_d2.txt | grep -q '^SIGNOFF PARTIAL'

ci-proof-d2:
	$(MAKE) --no-print-directory rtl-proof-d2 rtl-proof-d2-bad

ci-place-d2:
	$(MAKE) --no-print-directory place-d2
	$(MAKE) --no-print-directory check-floorplan-d2

ci-early-d2: ci-place-d2
	signoff run signoff/regulus_ht_d2.toml --early build/flow_d2/3_3_place_detail.def -j $(THREADS) \
	  --out $(CI_DIR)/early_d2 | tee $(CI_DIR)/early_d2.txt
	tail -n 1 $(CI_DIR)/early_d2.txt | grep -q '^SIGNOFF PARTIAL'
