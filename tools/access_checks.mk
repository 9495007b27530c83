# REGISTER ACCESS CHECKS
# Every bench run of design.json at both pixel clock periods, with the
# access checker bound into the design. A run passes only when the simulator
# exits with 0, the bench's last verdict is BENCH PASS and the checker prints
# its PASS summary.
ACCESS_CHECK_DIR     ?= build/access_checks
ACCESS_CHECK_BENCH   ?= tb/regulus_ht_tb.sv
ACCESS_CHECK_FILES    = $(ACCESS_CHECK_BENCH) tb/rht_access_checks.sv
ACCESS_CHECK_PERIODS ?= 8.695 7.692
ACCESS_CHECK_RUNS    ?= $(BENCH_RUNS)
ACCESS_RUN_DIR        = $(ACCESS_CHECK_DIR)/runs
ACCESS_COMMA         := ,

.PHONY: access-checks access-checks-broken access-cfg-hold

# $(1) folder of the RTL, $(2) log, $(3) run as test=NAME,seed=N, $(4) period
define access_check_sim
	$(SIM) sim $(SIM_OPTIONS) -f $(KIT_MODELS) $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(ACCESS_CHECK_FILES) \
	  --top regulus_ht_tb +$(subst $(ACCESS_COMMA), +,$(3)) +period_ns=$(4) > $(2) 2>&1
endef

# $(1) period, $(2) run
define access_check
	@mkdir -p $(ACCESS_RUN_DIR)/$(1)
	@log=$(ACCESS_RUN_DIR)/$(1)/$(2).log; \
	$(call access_check_sim,rtl,$$log,$(2),$(1)); status=$$?; \
	verdict=FAIL; \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] \
	   && grep -q '^ACCESS CHECKS PASS' $$log; then verdict=PASS; fi; \
	summary=$$(grep -h '^ACCESS CHECKS' $$log); \
	echo "$$verdict $(1) ns $(2): $${summary:-no summary from the checker}" | tee -a $(ACCESS_RUN_DIR)/summary.txt; \
	test $$verdict = PASS || grep -h -e '^ERROR' -e '^BENCH' -e '^Too many' $$log | head -n 6

endef

access-checks:
	rm -rf $(ACCESS_RUN_DIR)
	mkdir -p $(ACCESS_RUN_DIR)
	@test -n "$(ACCESS_CHECK_RUNS)" || { echo "access-checks: no bench runs read from design.json"; exit 1; }
	$(foreach period,$(ACCESS_CHECK_PERIODS),$(foreach run,$(ACCESS_CHECK_RUNS),$(call access_check,$(period),$(run))))
	@expected=$(words $(foreach period,$(ACCESS_CHECK_PERIODS),$(ACCESS_CHECK_RUNS))); \
	passed=$$(grep -c '^PASS' $(ACCESS_RUN_DIR)/summary.txt); \
	echo "access-checks: $$passed of $$expected runs passed"; \
	test $$passed -eq $$expected

# BROKEN COPY AND IDLE RUNS
# The broken register file starts each access again in the cycle after it
# starts it, so every access is made twice with no reset between. The bench
# itself passes on it. The idle top makes no access, and in its second run
# drives reg_req unknown. The checker must fail all three.

ACCESS_IDLE_DIR = $(ACCESS_CHECK_DIR)/idle

access-checks-broken:
	$(call mutant_copy,$(ACCESS_CHECK_DIR)/double_access,tests/mutants/regs_double_access.patch)
	$(call access_check_sim,$(ACCESS_CHECK_DIR)/double_access/rtl,$(ACCESS_CHECK_DIR)/double_access/regs.log,test=regs,8.695) \
	  && { echo "the access checks passed a register file that makes every access twice"; exit 1; } || true
	grep -h -e '^BENCH' -e '^ACCESS CHECKS FAIL' $(ACCESS_CHECK_DIR)/double_access/regs.log
	grep -m 1 'ACCESS: .*made 2 times with no pixel reset between' $(ACCESS_CHECK_DIR)/double_access/regs.log
	rm -rf $(ACCESS_IDLE_DIR)
	mkdir -p $(ACCESS_IDLE_DIR)
	$(SIM) sim $(SIM_OPTIONS) -f $(KIT_MODELS) $(RTL_FILES) tests/access/access_idle_tb.sv tb/rht_access_checks.sv \
	  --top access_idle_tb > $(ACCESS_IDLE_DIR)/idle.log 2>&1 && { echo "the access checks passed a run with no access"; exit 1; } || true
	grep -m 1 'ACCESS: .*no host access was seen' $(ACCESS_IDLE_DIR)/idle.log
	$(SIM) sim $(SIM_OPTIONS) -f $(KIT_MODELS) +define+REQUEST_UNKNOWN $(RTL_FILES) tests/access/access_idle_tb.sv \
	  tb/rht_access_checks.sv --top access_idle_tb > $(ACCESS_IDLE_DIR)/unknown.log 2>&1 \
	  && { echo "the access checks passed an unknown reg_req"; exit 1; } || true
	grep -m 1 'ACCESS: .*reg_req or reg_ack unknown' $(ACCESS_IDLE_DIR)/unknown.log

# REG_REQ HELD THROUGH A CFG RESET
# A listed miss, kept out of CI: a host that is not reset with the bridge
# and holds its write through a 5 ns cfg reset gets it made twice, which the
# interface's rule of one making allows only around a pixel reset. The
# target passes only when every offset is made exactly once.
ACCESS_HOLD_DIR     = $(ACCESS_CHECK_DIR)/cfg_hold
ACCESS_HOLD_OFFSETS = 10.3 50.3 90.3

access-cfg-hold:
	rm -rf $(ACCESS_HOLD_DIR)
	mkdir -p $(ACCESS_HOLD_DIR)
	@failed=0; \
	for offset in $(ACCESS_HOLD_OFFSETS); do \
	  $(SIM) sim $(SIM_OPTIONS) -f $(KIT_MODELS) $(RTL_FILES) tests/access/cfg_hold_tb.sv tb/rht_access_checks.sv \
	    --top cfg_hold_tb +cut_ns=$$offset > $(ACCESS_HOLD_DIR)/$$offset.log 2>&1 || failed=1; \
	  grep -q '^ACCESS CHECKS PASS' $(ACCESS_HOLD_DIR)/$$offset.log || failed=1; \
	  echo "cfg reset $$offset ns after the request: $$(grep -h '^ACCESS CHECKS' $(ACCESS_HOLD_DIR)/$$offset.log)"; \
	  grep -h -m 1 'ACCESS: ' $(ACCESS_HOLD_DIR)/$$offset.log || true; \
	done; \
	test $$failed -eq 0
