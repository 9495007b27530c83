# REVISION C: ACCESS CHECKS AND THE HELD-REQUEST TEST
# C's access checker is tb/rht_access_checks.sv with eco/c/access_checks.patch
# applied to a copy. Included by the Makefile after eco/c/c.mk and
# tools/access_checks.mk.
C_TEST_DIR       = build/c_tests
C_CHECKER_PATCH  = eco/c/access_checks.patch
C_CHECKER        = $(C_TEST_DIR)/tb/rht_access_checks.sv
C_BENCH_RUNS    := $(shell python3 -c 'import json; print(*[",".join(p.replace("+", "").split()) for p in json.load(open("$(C_DESIGN)"))["bench"]["plusargs"]])' 2>/dev/null)
C_COMMA         := ,

.PHONY: c-checker access-checks-c held-request-c held-request-broken held-request-late-host held-request-slow-host

# PATCHED CHECKER
c-checker:
	@rm -rf $(C_TEST_DIR)/checker.new
	@mkdir -p $(C_TEST_DIR)/checker.new/tb $(dir $(C_CHECKER))
	@cp tb/rht_access_checks.sv $(C_TEST_DIR)/checker.new/tb/
	@patch -s -p1 -d $(C_TEST_DIR)/checker.new --no-backup-if-mismatch < $(C_CHECKER_PATCH) \
	  || { echo "$(C_CHECKER_PATCH) does not apply to tb/rht_access_checks.sv"; exit 1; }
	@cmp -s $(C_TEST_DIR)/checker.new/tb/rht_access_checks.sv $(C_CHECKER) \
	  || cp $(C_TEST_DIR)/checker.new/tb/rht_access_checks.sv $(C_CHECKER)
	@rm -rf $(C_TEST_DIR)/checker.new

# LOCKED BENCH WITH C'S CHECKER
# The bench's runs at both periods on C's RTL. A run passes only when the
# simulator exits with 0, the bench's last verdict is BENCH PASS and the
# checker prints its PASS summary.
C_ACCESS_DIR      = $(C_TEST_DIR)/access_checks
C_ACCESS_PERIODS ?= 8.695 7.692

# $(1) period, $(2) run
define c_access_check
	@mkdir -p $(C_ACCESS_DIR)/$(1)
	@log=$(C_ACCESS_DIR)/$(1)/$(2).log; \
	$(SIM) sim $(SIM_OPTIONS) -f $(KIT_MODELS) $(C_RTL_FILES) tb/regulus_ht_tb.sv $(C_CHECKER) \
	  --top regulus_ht_tb +$(subst $(C_COMMA), +,$(2)) +period_ns=$(1) > $$log 2>&1; status=$$?; \
	verdict=FAIL; \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] \
	   && grep -q '^ACCESS CHECKS PASS' $$log; then verdict=PASS; fi; \
	summary=$$(grep -h '^ACCESS CHECKS' $$log); \
	echo "$$verdict $(1) ns $(2): $${summary:-no summary from the checker}" | tee -a $(C_ACCESS_DIR)/summary.txt; \
	test $$verdict = PASS || grep -h -e '^ERROR' -e '^BENCH' -e '^Too many' $$log | head -n 6

endef

access-checks-c: c-rtl c-checker
	rm -rf $(C_ACCESS_DIR)
	mkdir -p $(C_ACCESS_DIR)
	@test -n "$(C_BENCH_RUNS)" || { echo "access-checks-c: no bench runs read from $(C_DESIGN)"; exit 1; }
	@test -n "$(C_RTL_FILES)" || { echo "access-checks-c: no RTL files read from $(C_DESIGN)"; exit 1; }
	@date +%s > $(C_ACCESS_DIR)/start
	$(foreach period,$(C_ACCESS_PERIODS),$(foreach run,$(C_BENCH_RUNS),$(call c_access_check,$(period),$(run))))
	@expected=$(words $(foreach period,$(C_ACCESS_PERIODS),$(C_BENCH_RUNS))); \
	passed=$$(grep -c '^PASS' $(C_ACCESS_DIR)/summary.txt); \
	echo "access-checks-c: $$passed of $$expected runs passed in $$(( $$(date +%s) - $$(cat $(C_ACCESS_DIR)/start) )) s"; \
	test $$passed -eq $$expected

# HELD-REQUEST TEST
# Each group of cases runs at three phases of pix_clk against E0. A run
# passes only when the simulator exits with 0, every case of the group
# passes and the checker prints its PASS summary.
C_HELD_BENCH    = eco/c/tests/held_request_tb.sv
C_RELEASED_BIND = eco/c/tests/released_bind.sv
C_HELD_DIR      = $(C_TEST_DIR)/held_request
C_HELD_GROUPS   = held pixel_issue overlap raise lower write_read_write withdrawn first_write
C_HELD_PHASES   = 1.3 4.0 7.1

# $(1) folder, $(2) group, $(3) phase, $(4) sources before the bench, $(5) sources after it
define held_request_run
	@mkdir -p $(1)
	@log=$(1)/$(2).$(3).log; \
	$(SIM) sim $(SIM_OPTIONS) -f $(KIT_MODELS) $(4) $(C_HELD_BENCH) $(5) \
	  --top held_request_tb +group=$(2) +pix_first=$(3) > $$log 2>&1; status=$$?; \
	verdict=FAIL; \
	if [ $$status -eq 0 ] && grep -q '^HELD-REQUEST PASS' $$log && grep -q '^ACCESS CHECKS PASS' $$log; then verdict=PASS; fi; \
	summary=$$(grep -h "^HELD-REQUEST $(2) " $$log | sed 's/^HELD-REQUEST [a-z_]* [A-Z]*: //'); \
	echo "$$verdict $(2) at pix_first $(3) ns: $${summary:-no summary from the test}" | tee -a $(1)/summary.txt; \
	test $$verdict = PASS || grep -h -m 1 -e '^HELD FAIL' -e '^HELD-REQUEST FAIL' $$log || true

endef

held-request-c: c-rtl c-checker
	rm -rf $(C_HELD_DIR)
	mkdir -p $(C_HELD_DIR)
	@test -n "$(C_RTL_FILES)" || { echo "held-request-c: no RTL files read from $(C_DESIGN)"; exit 1; }
	@date +%s > $(C_HELD_DIR)/start
	$(foreach group,$(C_HELD_GROUPS),$(foreach phase,$(C_HELD_PHASES),$(call held_request_run,$(C_HELD_DIR),$(group),$(phase),$(C_RTL_FILES),$(C_CHECKER))))
	@expected=$(words $(foreach group,$(C_HELD_GROUPS),$(C_HELD_PHASES))); \
	passed=$$(grep -c '^PASS' $(C_HELD_DIR)/summary.txt); \
	cases=$$(grep -h -o '[0-9]* cases' $(C_HELD_DIR)/summary.txt | awk '{ total += $$1 } END { print total + 0 }'); \
	failed=$$(grep -h -o '[0-9]* failed' $(C_HELD_DIR)/summary.txt | awk '{ total += $$1 } END { print total + 0 }'); \
	echo "held-request-c: $$passed of $$expected runs passed, $$cases cases, $$failed failed, in $$(( $$(date +%s) - $$(cat $(C_HELD_DIR)/start) )) s"; \
	test $$passed -eq $$expected

# LATE HOST
# C's checker lets reg_req fall before reg_ack only on an edge in a cfg
# reset or on the first edge after it, as the interface asks. With
# +late_lower the lower group's host lowers it 1 ns after that first edge,
# one cycle too late, and every run must fail on the checker's report.
C_LATE_DIR = $(C_TEST_DIR)/late_host

held-request-late-host: c-rtl c-checker
	rm -rf $(C_LATE_DIR)
	mkdir -p $(C_LATE_DIR)
	@for phase in $(C_HELD_PHASES); do \
	  log=$(C_LATE_DIR)/lower.$$phase.log; \
	  $(SIM) sim $(SIM_OPTIONS) -f $(KIT_MODELS) $(C_RTL_FILES) $(C_HELD_BENCH) $(C_CHECKER) \
	    --top held_request_tb +group=lower +pix_first=$$phase +late_lower > $$log 2>&1; \
	  reports=$$(grep -c 'reg_req fell before reg_ack after the first cycle' $$log); \
	  echo "lower at pix_first $$phase ns with the late host: $$(grep -h '^HELD-REQUEST lower ' $$log | sed 's/^HELD-REQUEST lower //'), $$reports checker messages of a late fall (20 at most are printed)"; \
	  grep -q '^ACCESS CHECKS FAIL' $$log && test $$reports -gt 0 \
	    || { echo "held-request-late-host: the checker passed a host that lowers reg_req one cycle late"; exit 1; }; \
	done

# SLOW HOST AFTER A PIXEL RESET
# The slow_host group on C's RTL with D1's checker, whose port rule reports
# a held request issued again before an edge saw reg_req low. A write, read
# or APPLY is acknowledged on the first or second cfg_clk edge of a pixel
# reset, and the host keeps reg_req high for up to 40 edges after it sees
# reg_ack. The target passes only when every case passes at every phase.
# held-request-slow-host-bad shows that the group fails on a bridge without
# the wait.
C_SLOW_DIR = $(C_TEST_DIR)/slow_host

held-request-slow-host: c-rtl d1-checker
	rm -rf $(C_SLOW_DIR)
	mkdir -p $(C_SLOW_DIR)
	@date +%s > $(C_SLOW_DIR)/start
	$(foreach phase,$(C_HELD_PHASES),$(call held_request_run,$(C_SLOW_DIR),slow_host,$(phase),$(C_RTL_FILES),$(D1_CHECKER)))
	$(call d1_held_verdict,$(C_SLOW_DIR),slow_host,held-request-slow-host)

# BROKEN COPIES
# The held-request test must fail on B's RTL and on each broken copy of
# C's RTL, a patch from eco/c/broken/ applied after C's own. B's RTL has no
# tags, so its checker is bound with the tag assertions off. The last two
# copies fail the checker's request_fresh rule and its rule that reg_ack
# falls in the cycle after reg_req, which no other copy breaks.
C_BROKEN_DIR = $(C_TEST_DIR)/broken
C_BROKEN     = fresh_rearmed_on_abort tag_never_toggled kept_tag_writes_only repeated_write_made toggling_tag \
               fresh_never_set ack_held_late

# $(1) design
define held_request_verdict
	@summary=$(C_BROKEN_DIR)/$(1)/summary.txt; \
	failing=$$(grep -c '^FAIL' $$summary); \
	groups=$$(grep '^FAIL' $$summary | cut -d ' ' -f 2 | uniq | tr '\n' ' '); \
	echo "$(1): $$failing of $$(grep -c . $$summary) runs failed$${groups:+, in }$$groups"; \
	if [ $$failing -gt 0 ]; then \
	  echo "$(1) caught" >> $(C_BROKEN_DIR)/caught.txt; \
	  first=$$(grep -m 1 '^FAIL' $$summary | sed -e 's/^FAIL \([a-z_]*\) at pix_first \([0-9.]*\) ns.*/\1.\2/'); \
	  grep -h -m 1 -e '^ERROR' -e '^HELD FAIL' $(C_BROKEN_DIR)/$(1)/$$first.log; \
	fi

endef

held-request-broken: c-rtl c-checker
	rm -rf $(C_BROKEN_DIR)
	mkdir -p $(C_BROKEN_DIR)
	@date +%s > $(C_BROKEN_DIR)/start
	$(foreach group,$(C_HELD_GROUPS),$(foreach phase,$(C_HELD_PHASES),$(call held_request_run,$(C_BROKEN_DIR)/released,$(group),$(phase),+define+RELEASED_BRIDGE $(RTL_FILES),$(C_CHECKER) $(C_RELEASED_BIND))))
	$(call held_request_verdict,released)
	$(foreach copy,$(C_BROKEN),$(call c_broken_copy,$(copy)))
	@expected=$(words released $(C_BROKEN)); \
	caught=$$(grep -c caught $(C_BROKEN_DIR)/caught.txt 2>/dev/null); \
	echo "held-request-broken: $${caught:-0} of $$expected designs fail the held-request test, in $$(( $$(date +%s) - $$(cat $(C_BROKEN_DIR)/start) )) s"; \
	test "$${caught:-0}" -eq $$expected

# $(1) broken copy
define c_broken_copy
	@mkdir -p $(C_BROKEN_DIR)/$(1)/rtl
	@cp $(C_RTL_DIR)/*.sv $(C_BROKEN_DIR)/$(1)/rtl/
	@patch -s -p2 -d $(C_BROKEN_DIR)/$(1)/rtl --no-backup-if-mismatch < eco/c/broken/$(1).patch \
	  || { echo "eco/c/broken/$(1).patch does not apply to C's RTL"; exit 1; }
	$(foreach group,$(C_HELD_GROUPS),$(foreach phase,$(C_HELD_PHASES),$(call held_request_run,$(C_BROKEN_DIR)/$(1),$(group),$(phase),$(patsubst $(C_RTL_DIR)/%,$(C_BROKEN_DIR)/$(1)/rtl/%,$(C_RTL_FILES)),$(C_CHECKER))))
	$(call held_request_verdict,$(1))
endef
