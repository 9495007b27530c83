# REVISION D1: ACCESS CHECKS, HELD-REQUEST TEST AND THE LOCKED BENCH
# D1's checker is tb/rht_access_checks.sv with C's patch and
# d1/access_checks.patch applied to a copy. Included by the Makefile after
# d1/d1.mk, tools/c_tests.mk and tools/d_bench.mk.
D1_TEST_DIR      = build/d1_tests
D1_BENCH_DIR     = build/d1_bench
D1_CHECKER_PATCH = d1/access_checks.patch
D1_CHECKER       = $(D1_TEST_DIR)/tb/rht_access_checks.sv
D1_D_BIND        = d1/tests/d_bind.sv
D1_A_BIND        = d1/tests/a_bind.sv
D1_PROBES        = d1/tests/netlist_probes.sv
D1_NETLIST_BIND  = d1/tests/netlist_bind.py
D1_NETLIST      ?= $(D_NETLIST)
D1_WAIT_NET     ?= u_reg_bridge.ack_wait
D1_LOCKED_RUNS  := $(shell python3 -c 'import json; print(*[",".join(p.replace("+", "").split()) for p in json.load(open("$(D1_DESIGN)"))["bench"]["plusargs"]])' 2>/dev/null)
D1_BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(D1_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
D1_BENCH_ARGS    = +$(subst $(BENCH_COMMA), +,$(1)) +period_ns=$(D1_BENCH_PERIOD)

# C's groups and the slow host, then D1's own
D1_HELD_GROUPS = $(C_HELD_GROUPS) slow_host pixel_access wait_cfg_reset fast_host overlap_wait missed_ack power_up
D1_D_GROUPS    = slow_host wait_cfg_reset

D1_TARGETS = access-checks-d1 access-checks-d1-bad held-request-d1 held-request-slow-host-d held-request-d1-netlist \
             held-request-d-netlist held-request-slow-host-d-netlist held-request-missed-ack-d1 bench-d1 \
             bench-d1-netlist mutants-d1

.PHONY: d1-checker $(D1_TARGETS) held-request-slow-host-a held-request-slow-host-bad

$(D1_TARGETS): KIT_MODELS = $(D_KIT_MODELS)

# PATCHED CHECKER
d1-checker: $(D1_CHECKER)

$(D1_CHECKER): tb/rht_access_checks.sv $(C_CHECKER_PATCH) $(D1_CHECKER_PATCH)
	@scratch=$(D1_TEST_DIR)/checker.new.$$$$; rm -rf $$scratch; mkdir -p $$scratch/tb $(@D); \
	cp tb/rht_access_checks.sv $$scratch/tb/; \
	patch -s -p1 -d $$scratch --no-backup-if-mismatch < $(C_CHECKER_PATCH) \
	  || { echo "$(C_CHECKER_PATCH) does not apply to tb/rht_access_checks.sv"; rm -rf $$scratch; exit 1; }; \
	patch -s -p1 -d $$scratch --no-backup-if-mismatch < $(D1_CHECKER_PATCH) \
	  || { echo "$(D1_CHECKER_PATCH) does not apply to C's checker"; rm -rf $$scratch; exit 1; }; \
	mv $$scratch/tb/rht_access_checks.sv $@; \
	rm -rf $$scratch

# LOCKED BENCH WITH D1'S CHECKER
# A run passes only when the simulator exits with 0, the bench's last
# verdict is BENCH PASS and the checker prints its PASS summary.
D1_ACCESS_DIR      = $(D1_TEST_DIR)/access_checks
D1_ACCESS_PERIODS ?= 8.695 7.692

# $(1) period, $(2) run
define d1_access_check
	@mkdir -p $(D1_ACCESS_DIR)/$(1)
	@log=$(D1_ACCESS_DIR)/$(1)/$(2).log; \
	$(SIM) sim $(SIM_OPTIONS) -f $(D_KIT_MODELS) $(D1_RTL_FILES) $(BENCH_FILES) $(D1_CHECKER) \
	  --top regulus_ht_tb +$(subst $(BENCH_COMMA), +,$(2)) +period_ns=$(1) > $$log 2>&1; status=$$?; \
	verdict=FAIL; \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] \
	   && grep -q '^ACCESS CHECKS PASS' $$log; then verdict=PASS; fi; \
	summary=$$(grep -h '^ACCESS CHECKS' $$log | sed 's/, [0-9]* repeated after a short.*kept tag at [0-9]* pix_clk edges//'); \
	echo "$$verdict $(1) ns $(2): $${summary:-no summary from the checker}" | tee -a $(D1_ACCESS_DIR)/summary.txt; \
	test $$verdict = PASS || grep -h -e '^ERROR' -e '^BENCH' -e '^Too many' $$log | head -n 6

endef

access-checks-d1: d1-rtl $(D1_CHECKER)
	rm -rf $(D1_ACCESS_DIR)
	mkdir -p $(D1_ACCESS_DIR)
	@test -n "$(D1_LOCKED_RUNS)" -a -n "$(D1_RTL_FILES)" || { echo "access-checks-d1: no bench runs or RTL files read from $(D1_DESIGN)"; exit 1; }
	@date +%s > $(D1_ACCESS_DIR)/start
	$(foreach period,$(D1_ACCESS_PERIODS),$(foreach run,$(D1_LOCKED_RUNS),$(call d1_access_check,$(period),$(run))))
	@expected=$(words $(foreach period,$(D1_ACCESS_PERIODS),$(D1_LOCKED_RUNS))); \
	passed=$$(grep -c '^PASS' $(D1_ACCESS_DIR)/summary.txt); \
	echo "access-checks-d1: $$passed of $$expected runs passed in $$(( $$(date +%s) - $$(cat $(D1_ACCESS_DIR)/start) )) s"; \
	test $$passed -eq $$expected

# BAD INPUTS OF THE CHECKER
# Each rule that D1's patch adds must be reported on a copy of D1's RTL
# with a patch of d1/mutants/ or d1/broken/, in one group of the
# held-request test or one run of the locked bench. The port rule is also
# seen on the bridges without the wait by held-request-slow-host-bad.
D1_BAD_DIR = $(D1_TEST_DIR)/bad_inputs

# $(1) patch, $(2) group or bench run, $(3) part of the checker's message
define d1_checker_bad
	@copy=$(D1_BAD_DIR)/$(basename $(notdir $(1))); \
	rm -rf $$copy; mkdir -p $$copy/rtl; cp $(D1_RTL_DIR)/*.sv $$copy/rtl/; \
	patch -s -p2 -d $$copy/rtl --no-backup-if-mismatch < $(1) || { echo "$(1) does not apply to D1's RTL"; exit 1; }; \
	$(SIM) sim $(SIM_OPTIONS) -f $(D_KIT_MODELS) $(patsubst $(D1_RTL_DIR)/%,$$copy/rtl/%,$(D1_RTL_FILES)) \
	  $(if $(filter test=%,$(2)),$(BENCH_FILES) $(D1_CHECKER) --top regulus_ht_tb $(call D1_BENCH_ARGS,$(2)),$(C_HELD_BENCH) \
	  $(D1_CHECKER) --top held_request_tb +group=$(2) +pix_first=4.0) +access_messages=100000 > $$copy/$(2).log 2>&1; \
	reports=$$(grep -c "ACCESS: .*$(3)" $$copy/$(2).log); \
	echo "$(basename $(notdir $(1))), group $(2): \"$(3)\" reported $$reports times"; \
	grep -h -m 1 "ACCESS: .*$(3)" $$copy/$(2).log | sed 's/^.*ACCESS: /  /' | cut -c1-200; \
	test $$reports -gt 0 || { echo "access-checks-d1-bad: the checker missed $(1)"; exit 1; }

endef

access-checks-d1-bad: d1-rtl $(D1_CHECKER)
	rm -rf $(D1_BAD_DIR)
	mkdir -p $(D1_BAD_DIR)
	$(call d1_checker_bad,d1/mutants/issue_ignores_wait.patch,slow_host,issued a request while its wait was set)
	$(call d1_checker_bad,d1/mutants/wait_reset_by_cfg.patch,wait_cfg_reset,issued again after an edge saw reg_ack high)
	$(call d1_checker_bad,d1/mutants/wait_cleared_late.patch,write_read_write,wait is 1$(BENCH_COMMA) expected 0)
	$(call d1_checker_bad,d1/mutants/wait_set_on_rise.patch,write_read_write,wait is 1$(BENCH_COMMA) expected 0)
	$(call d1_checker_bad,d1/mutants/wait_lost_reset.patch,power_up,wait is unknown)
	$(call d1_checker_bad,d1/broken/ack_in_abort.patch,pixel_access,reg_ack rose at an edge that saw the bridge's abort)
	$(call d1_checker_bad,d1/broken/ack_in_abort.patch,test=reset_race,reg_ack rose on cfg_clk edge)
	$(call d1_checker_bad,d1/broken/bridge_without_cfg_reset.patch,held,reg_ack rose while cfg_rst_n was low)
	@echo "access-checks-d1-bad: every rule of D1's patch reported on its bad input"

# HELD-REQUEST TEST
# C's macro runs every group at C's three phases of pix_clk.
D1_HELD_DIR = $(D1_TEST_DIR)/held_request

# $(1) folder, $(2) groups, $(3) sources before the test, $(4) sources after it
define d1_held_runs
	rm -rf $(1)
	mkdir -p $(1)
	@date +%s > $(1)/start
	$(foreach group,$(2),$(foreach phase,$(C_HELD_PHASES),$(call held_request_run,$(1),$(group),$(phase),$(3),$(4))))
endef

# $(1) folder, $(2) groups, $(3) name
define d1_held_verdict
	@expected=$(words $(foreach group,$(2),$(C_HELD_PHASES))); \
	passed=$$(grep -c '^PASS' $(1)/summary.txt); \
	cases=$$(grep -h -o '[0-9]* cases' $(1)/summary.txt | awk '{ total += $$1 } END { print total + 0 }'); \
	failed=$$(grep -h -o '[0-9]* failed' $(1)/summary.txt | awk '{ total += $$1 } END { print total + 0 }'); \
	echo "$(3): $$passed of $$expected runs passed, $$cases cases, $$failed failed, in $$(( $$(date +%s) - $$(cat $(1)/start) )) s"; \
	test $$passed -eq $$expected
endef

held-request-d1: d1-rtl $(D1_CHECKER)
	@test -n "$(D1_RTL_FILES)" || { echo "held-request-d1: no RTL files read from $(D1_DESIGN)"; exit 1; }
	$(call d1_held_runs,$(D1_HELD_DIR),$(D1_HELD_GROUPS),$(D1_RTL_FILES),$(D1_CHECKER))
	$(call d1_held_verdict,$(D1_HELD_DIR),$(D1_HELD_GROUPS),held-request-d1)

# A HELD REQUEST ON A AND D
# The slow host and a cfg reset during the wait must pass on D's RTL and the
# slow host on A's, which B and the 130 MHz grade share. A has no tags, so
# the checker is bound with the tag assertions off.
D1_ON_D_DIR = $(D1_TEST_DIR)/slow_host_d
D1_ON_A_DIR = $(D1_TEST_DIR)/slow_host_a

held-request-slow-host-d: d-rtl $(D1_CHECKER)
	@test -n "$(D_RTL_FILES)" || { echo "held-request-slow-host-d: no RTL files read from $(D_DESIGN)"; exit 1; }
	$(call d1_held_runs,$(D1_ON_D_DIR),$(D1_D_GROUPS),$(D_RTL_FILES),$(D1_CHECKER))
	$(call d1_held_verdict,$(D1_ON_D_DIR),$(D1_D_GROUPS),held-request-slow-host-d)

held-request-slow-host-a: $(D1_CHECKER)
	$(call d1_held_runs,$(D1_ON_A_DIR),slow_host,+define+ACCESS_CHECKS_BOUND $(RTL_FILES),$(D1_CHECKER) $(D1_A_BIND))
	$(call d1_held_verdict,$(D1_ON_A_DIR),slow_host,held-request-slow-host-a)

# BRIDGES WITHOUT THE WAIT
# The slow_host group must fail on A's, C's and D's RTL with the wait taken
# back out of the bridge, which gives each level's bridge as it was before
# the wait. The target passes only when every run fails and D1's checker
# reports its port rule in each.
D1_WITHOUT_WAIT_DIR = $(D1_TEST_DIR)/without_wait
D1_PORT_RULE        = issued again after an edge saw reg_ack high

# $(1) level, $(2) RTL folder, $(3) RTL files, $(4) patch, $(5) kit models,
# $(6) defines, $(7) bind
define d1_without_wait
	@mkdir -p $(D1_WITHOUT_WAIT_DIR)/$(1)/rtl
	@cp $(2)/*.sv $(D1_WITHOUT_WAIT_DIR)/$(1)/rtl/
	@patch -s -p2 -d $(D1_WITHOUT_WAIT_DIR)/$(1)/rtl --no-backup-if-mismatch < $(4) \
	  || { echo "$(4) does not apply to $(1)'s RTL"; exit 1; }
	@folder=$(D1_WITHOUT_WAIT_DIR)/$(1); failed=0; ported=0; \
	for phase in $(C_HELD_PHASES); do \
	  log=$$folder/slow_host.$$phase.log; \
	  $(SIM) sim $(SIM_OPTIONS) -f $(5) +define+ACCESS_CHECKS_BOUND $(6) \
	    $(patsubst $(2)/%,$(D1_WITHOUT_WAIT_DIR)/$(1)/rtl/%,$(3)) $(C_HELD_BENCH) $(D1_CHECKER) $(7) \
	    --top held_request_tb +group=slow_host +pix_first=$$phase +access_messages=100000 > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^HELD-REQUEST PASS' $$log || ! grep -q '^ACCESS CHECKS PASS' $$log; then \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep -q 'ACCESS: .*$(D1_PORT_RULE)' $$log && ported=$$((ported + 1)); \
	  echo "  pix_first $$phase ns: $$(grep -h '^HELD-REQUEST slow_host ' $$log | sed 's/^HELD-REQUEST slow_host //'), port rule reported $$(grep -c 'ACCESS: .*$(D1_PORT_RULE)' $$log) times"; \
	done; \
	echo "$(1) without the wait: $$failed of $(words $(C_HELD_PHASES)) runs failed, $$ported with the checker's port rule" \
	  | tee -a $(D1_WITHOUT_WAIT_DIR)/summary.txt; \
	grep -h -m 1 'ACCESS: .*$(D1_PORT_RULE)' $$folder/*.log | head -n 1 | sed 's/^.*ACCESS: /  /' | cut -c1-200

endef

held-request-slow-host-bad: c-rtl d-rtl $(D1_CHECKER)
	rm -rf $(D1_WITHOUT_WAIT_DIR)
	mkdir -p $(D1_WITHOUT_WAIT_DIR)
	@date +%s > $(D1_WITHOUT_WAIT_DIR)/start
	$(call d1_without_wait,A,rtl,$(RTL_FILES),d1/mutants/bridge_without_wait_a.patch,tb/kit_models.f,+define+BRIDGE_WITHOUT_WAIT,$(D1_A_BIND))
	$(call d1_without_wait,C,$(C_RTL_DIR),$(C_RTL_FILES),d1/mutants/bridge_without_wait.patch,tb/kit_models.f,,$(D1_D_BIND))
	$(call d1_without_wait,D,$(D_RTL_DIR),$(D_RTL_FILES),d1/mutants/bridge_without_wait.patch,$(D_KIT_MODELS),,$(D1_D_BIND))
	@runs=$(words $(C_HELD_PHASES)); \
	caught=$$(grep -c ": $$runs of $$runs runs failed, $$runs with" $(D1_WITHOUT_WAIT_DIR)/summary.txt); \
	echo "held-request-slow-host-bad: $$caught of 3 levels fail every run with the checker's port rule, in $$(( $$(date +%s) - $$(cat $(D1_WITHOUT_WAIT_DIR)/start) )) s"; \
	test $$caught -eq 3

# NETLISTS
# The binds of d1/tests/netlist_bind.py give the test and the checker the
# netlist's flops under the RTL's names. The netlist runs without the cells'
# timing, and its scan inputs stay low. D1's netlist is D's, whose wait is
# the synthesized flop of u_reg_bridge.ack_wait, so D1's and D's netlist
# targets read the same netlist.
D_HELD_NETLIST ?= $(D_NETLIST)

# $(1) netlist, $(2) folder, $(3) register or net of the wait, or none
define d1_netlist_bind
	@test -f $(1) || { echo "no netlist $(1)"; exit 1; }
	mkdir -p $(2)
	python3 $(D1_NETLIST_BIND) $(1) $(2)/netlist_bind.sv --wait-net $(3)
	@echo "netlist $(1), sha256 $$(sha256sum < $(1) | cut -c1-16)..."
endef

held-request-d1-netlist: $(D1_CHECKER)
	@test -f $(D1_NETLIST) || { echo "no netlist $(D1_NETLIST): D's layout writes it, or set D1_NETLIST"; exit 1; }
	$(call d1_netlist_bind,$(D1_NETLIST),$(D1_TEST_DIR)/d1_netlist_bind,$(D1_WAIT_NET))
	$(call d1_held_runs,$(D1_HELD_DIR)_netlist,$(D1_HELD_GROUPS),$(BENCH_NETLIST_OPTIONS) +define+ACCESS_CHECKS_BOUND $(D1_NETLIST),$(D1_CHECKER) $(D1_PROBES) $(D1_TEST_DIR)/d1_netlist_bind/netlist_bind.sv)
	$(call d1_held_verdict,$(D1_HELD_DIR)_netlist,$(D1_HELD_GROUPS),held-request-d1-netlist)

held-request-d-netlist: $(D1_CHECKER)
	$(call d1_netlist_bind,$(D_HELD_NETLIST),$(D1_TEST_DIR)/d_netlist_bind,$(D1_WAIT_NET))
	$(call d1_held_runs,$(D1_TEST_DIR)/held_request_d_netlist,$(C_HELD_GROUPS),$(BENCH_NETLIST_OPTIONS) +define+ACCESS_CHECKS_BOUND $(D_HELD_NETLIST),$(D1_CHECKER) $(D1_PROBES) $(D1_TEST_DIR)/d_netlist_bind/netlist_bind.sv)
	$(call d1_held_verdict,$(D1_TEST_DIR)/held_request_d_netlist,$(C_HELD_GROUPS),held-request-d-netlist)

held-request-slow-host-d-netlist: $(D1_CHECKER)
	$(call d1_netlist_bind,$(D_HELD_NETLIST),$(D1_TEST_DIR)/d_netlist_bind,$(D1_WAIT_NET))
	$(call d1_held_runs,$(D1_TEST_DIR)/slow_host_d_netlist,$(D1_D_GROUPS),$(BENCH_NETLIST_OPTIONS) +define+ACCESS_CHECKS_BOUND $(D_HELD_NETLIST),$(D1_CHECKER) $(D1_PROBES) $(D1_TEST_DIR)/d_netlist_bind/netlist_bind.sv)
	$(call d1_held_verdict,$(D1_TEST_DIR)/slow_host_d_netlist,$(D1_D_GROUPS),held-request-slow-host-d-netlist)

# ACKNOWLEDGE TAKEN BACK BY A CFG RESET
# The missed_ack group alone, which held-request-d1 also runs. A cfg reset
# in the cycle after reg_ack rises clears it before a host on cfg_clk sees
# it, and the held request must be answered again and not made twice.
D1_MISSED_DIR = $(D1_TEST_DIR)/missed_ack

held-request-missed-ack-d1: d1-rtl $(D1_CHECKER)
	$(call d1_held_runs,$(D1_MISSED_DIR),missed_ack,$(D1_RTL_FILES),$(D1_CHECKER))
	$(call d1_held_verdict,$(D1_MISSED_DIR),missed_ack,held-request-missed-ack-d1)

# LOCKED BENCH IN TWO SIMULATORS
$(D1_BENCH_DIR)/cells.v: scripts/liberty_models.py
	@mkdir -p $(D1_BENCH_DIR)
	python3 scripts/liberty_models.py $(MODEL_LIB) $@

# $(1) folder, $(2) design sources, $(3) more Verilator options, $(4) more
# simulator options
define d1_bench_sims
	@test -n "$(D1_LOCKED_RUNS)" -a -n "$(D1_BENCH_PERIOD)" || { echo "no bench runs or period read from $(D1_DESIGN)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/verilator $(1)/simulator
	@date +%s > $(1)/start
	$(VERILATOR) $(VERILATOR_OPTIONS) $(3) --Mdir $(1)/verilator/obj $(D1_BENCH_DIR)/cells.v $(D_SRAM_MODELS) \
	  $(2) $(BENCH_FILES) > $(1)/verilator/build.log 2>&1 \
	  || { tail -n 20 $(1)/verilator/build.log; exit 1; }
	$(foreach run,$(D1_LOCKED_RUNS),$(1)/verilator/obj/bench $(call D1_BENCH_ARGS,$(run)) \
	  > $(1)/verilator/$(run).log 2>&1 || true;)
	$(foreach run,$(D1_LOCKED_RUNS),$(call bench_sim,$(1)/simulator/$(run).log,$(2) $(BENCH_FILES),$(call D1_BENCH_ARGS,$(run)),$(4)))
	@python3 scripts/bench_compare.py $(1)/verilator $(1)/simulator $(addsuffix .log,$(D1_LOCKED_RUNS)) \
	  > $(1)/compare.txt 2>&1; status=$$?; cat $(1)/compare.txt; test $$status -eq 0
	@echo "$(notdir $(1)): $(words $(D1_LOCKED_RUNS)) runs pass alike in both simulators, in $$(( $$(date +%s) - $$(cat $(1)/start) )) s"
endef

bench-d1: d1-rtl $(D1_BENCH_DIR)/cells.v
	@test -n "$(D1_RTL_FILES)" || { echo "no RTL files read from $(D1_DESIGN)"; exit 1; }
	$(call d1_bench_sims,$(D1_BENCH_DIR)/rtl,$(D1_RTL_FILES),,)

bench-d1-netlist: $(D1_BENCH_DIR)/cells.v
	@test -f $(D1_NETLIST) || { echo "no netlist $(D1_NETLIST): D's layout writes it, or set D1_NETLIST"; exit 1; }
	$(call d1_bench_sims,$(D1_BENCH_DIR)/netlist,$(D1_NETLIST),-DGATES,$(BENCH_NETLIST_OPTIONS))
	@echo "netlist $(D1_NETLIST), sha256 $$(sha256sum < $(D1_NETLIST) | cut -c1-16)..."

# OWN MUTANTS OF THE WAIT
# A patch of d1/mutants/ is applied to a copy of D1's RTL, and the copy runs
# the locked bench's runs and the held-request test's D1 groups in the
# simulator with D1's checker. A run that prints no verdict fails the target
# instead of counting as a catch, and a run that passes the time limit
# counts as a catch. A mutant without its reset starts unknown.
D1_MUTANT_DIR     = $(D1_BENCH_DIR)/mutants
D1_MUTANT_PATCHES = d1/mutants
D1_MUTANT_LIMIT  ?= 300
D1_MUTANTS = wait_stuck_0 wait_stuck_1 issue_ignores_wait wait_reset_by_cfg wait_reset_by_pixel wait_reset_by_either \
             wait_lost_reset wait_set_while_acked wait_set_on_abort wait_set_on_aborted_confirm wait_cleared_late \
             wait_clear_inverted wait_set_on_rise

# $(1) mutant
define d1_mutant
	@rm -rf $(D1_MUTANT_DIR)/$(1)
	@mkdir -p $(D1_MUTANT_DIR)/$(1)/rtl
	@cp $(D1_RTL_DIR)/*.sv $(D1_MUTANT_DIR)/$(1)/rtl/
	@patch -s -p2 -d $(D1_MUTANT_DIR)/$(1)/rtl --no-backup-if-mismatch < $(D1_MUTANT_PATCHES)/$(1).patch \
	  || { echo "$(D1_MUTANT_PATCHES)/$(1).patch does not apply to D1's RTL"; exit 1; }
	@folder=$(D1_MUTANT_DIR)/$(1); \
	sources="$(patsubst $(D1_RTL_DIR)/%,$(D1_MUTANT_DIR)/$(1)/rtl/%,$(D1_RTL_FILES))"; \
	bench=""; held=""; broken=""; first=""; \
	for run in $(D1_LOCKED_RUNS); do \
	  log=$$folder/bench.$$run.log; \
	  timeout $(D1_MUTANT_LIMIT) $(SIM) sim $(SIM_OPTIONS) -f $(D_KIT_MODELS) $$sources $(BENCH_FILES) --top regulus_ht_tb \
	    +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(D1_BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    bench="$$bench $$run"; first=$${first:-"$$run stopped after $(D1_MUTANT_LIMIT) s"}; \
	  elif ! grep -q -e '^BENCH PASS' -e '^BENCH FAIL' -e '^ERROR' $$log; then broken="$$broken $$log"; \
	  elif [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    bench="$$bench $$run"; \
	    first=$${first:-$$(grep -h -m 1 -e '^ERROR' -e '^BENCH FAIL' -e 'Assertion' $$log)}; \
	  fi; \
	done; \
	for group in $(D1_HELD_GROUPS); do \
	  for phase in $(C_HELD_PHASES); do \
	    log=$$folder/held.$$group.$$phase.log; \
	    timeout $(D1_MUTANT_LIMIT) $(SIM) sim $(SIM_OPTIONS) -f $(D_KIT_MODELS) $$sources $(C_HELD_BENCH) $(D1_CHECKER) \
	      --top held_request_tb +group=$$group +pix_first=$$phase > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 124 ]; then \
	      held="$$held $$group@$$phase"; first=$${first:-"$$group at $$phase stopped after $(D1_MUTANT_LIMIT) s"}; \
	    elif ! grep -q -e '^HELD-REQUEST' -e '^ACCESS CHECKS' $$log; then broken="$$broken $$log"; \
	    elif [ $$status -ne 0 ] || ! grep -q '^HELD-REQUEST PASS' $$log || ! grep -q '^ACCESS CHECKS PASS' $$log; then \
	      held="$$held $$group@$$phase"; \
	      first=$${first:-$$(grep -h -m 1 -e '^HELD FAIL' -e 'ACCESS: ' -e '^ERROR' -e 'Assertion' $$log)}; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$broken" ]; then verdict=broken; elif [ -n "$$bench$$held" ]; then verdict=caught; else verdict=survived; fi; \
	echo "$$verdict $(1): bench $$(echo $$bench | wc -w) of $(words $(D1_LOCKED_RUNS)), held-request $$(echo $$held | wc -w) of $(words $(foreach group,$(D1_HELD_GROUPS),$(C_HELD_PHASES)))$${bench:+, bench runs:$$bench}$${held:+, held-request groups: $$(echo $$held | tr " " "\n" | cut -d@ -f1 | sort -u | xargs)}" \
	  | tee -a $(D1_MUTANT_DIR)/summary.txt; \
	test -z "$$first" || echo "  $$first" | cut -c1-220 | tee -a $(D1_MUTANT_DIR)/summary.txt; \
	test -z "$$broken" || echo "  no verdict in:$$broken"

endef

mutants-d1: d1-rtl $(D1_CHECKER)
	rm -rf $(D1_MUTANT_DIR)
	mkdir -p $(D1_MUTANT_DIR)
	@test -n "$(D1_LOCKED_RUNS)" -a -n "$(D1_BENCH_PERIOD)" || { echo "mutants-d1: no bench runs or period read from $(D1_DESIGN)"; exit 1; }
	@date +%s > $(D1_MUTANT_DIR)/start
	$(foreach mutant,$(D1_MUTANTS),$(call d1_mutant,$(mutant)))
	@total=$(words $(D1_MUTANTS)); \
	caught=$$(grep -c '^caught' $(D1_MUTANT_DIR)/summary.txt); \
	by_bench=$$(grep '^caught' $(D1_MUTANT_DIR)/summary.txt | grep -c -v ': bench 0 of'); \
	survivors=$$(grep '^survived' $(D1_MUTANT_DIR)/summary.txt | cut -d' ' -f2 | tr -d : | sort | xargs); \
	broken=$$(grep -c '^broken' $(D1_MUTANT_DIR)/summary.txt); \
	echo "mutants-d1: $$caught of $$total caught ($$by_bench by the locked bench), survivors: $${survivors:-none}, in $$(( $$(date +%s) - $$(cat $(D1_MUTANT_DIR)/start) )) s"; \
	test $$broken -eq 0 || { echo "mutants-d1: $$broken mutants gave a run with no verdict"; exit 1; }; \
	test -z "$$survivors" || { echo "mutants-d1: survivors with no test that catches them"; exit 1; }
