# LOCKED BENCH ON DERIVATIVE D
# Included by the Makefile after d/d.mk, tools/d_tests.mk, bench.mk and
# tools/c_tests.mk.
D_BENCH_DIR    ?= build/d_bench
D_NETLIST      ?= build/flow_d/6_final.v
D_BENCH_RTL    ?= $(D_RTL_FILES)
D_LOCKED_RUNS  := $(shell python3 -c 'import json; print(*[",".join(p.replace("+", "").split()) for p in json.load(open("$(D_DESIGN)"))["bench"]["plusargs"]])' 2>/dev/null)
D_BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(D_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
D_BENCH_ARGS    = +$(subst $(BENCH_COMMA), +,$(1)) +period_ns=$(D_BENCH_PERIOD)
D_SRAM_MODELS   = $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT_LIBS)/sg13g2_sram/verilog/$(D_SRAM).v

.PHONY: bench-d bench-d-netlist access-checks-d held-request-d held-request-broken-d mutants-d

# The shared simulator macros read KIT_MODELS, which the locked list fixes to
# the 512x64 model.
bench-d bench-d-netlist access-checks-d held-request-d held-request-broken-d mutants-d: KIT_MODELS = $(D_KIT_MODELS)

$(D_BENCH_DIR)/cells.v: scripts/liberty_models.py
	@mkdir -p $(D_BENCH_DIR)
	python3 scripts/liberty_models.py $(MODEL_LIB) $@

# TWO SIMULATORS
# $(1) folder, $(2) design sources, $(3) more Verilator options, $(4) more
# simulator options
define d_bench_sims
	@test -n "$(D_LOCKED_RUNS)" -a -n "$(D_BENCH_PERIOD)" || { echo "no bench runs or period read from $(D_DESIGN)"; exit 1; }
	@test -f $(D_KIT_MODELS) || { echo "no model list $(D_KIT_MODELS)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/verilator $(1)/simulator
	@date +%s > $(1)/start
	$(VERILATOR) $(VERILATOR_OPTIONS) $(3) --Mdir $(1)/verilator/obj $(D_BENCH_DIR)/cells.v $(D_SRAM_MODELS) \
	  $(2) $(BENCH_FILES) > $(1)/verilator/build.log 2>&1 \
	  || { tail -n 20 $(1)/verilator/build.log; exit 1; }
	$(foreach run,$(D_LOCKED_RUNS),$(1)/verilator/obj/bench $(call D_BENCH_ARGS,$(run)) \
	  > $(1)/verilator/$(run).log 2>&1 || true;)
	$(foreach run,$(D_LOCKED_RUNS),$(call bench_sim,$(1)/simulator/$(run).log,$(2) $(BENCH_FILES),$(call D_BENCH_ARGS,$(run)),$(4)))
	@python3 scripts/bench_compare.py $(1)/verilator $(1)/simulator $(addsuffix .log,$(D_LOCKED_RUNS)) \
	  > $(1)/compare.txt 2>&1; status=$$?; cat $(1)/compare.txt; test $$status -eq 0
	@echo "$(notdir $(1)): $(words $(D_LOCKED_RUNS)) runs pass alike in both simulators, in $$(( $$(date +%s) - $$(cat $(1)/start) )) s"
endef

bench-d: d-rtl $(D_BENCH_DIR)/cells.v
	@test -n "$(D_BENCH_RTL)" || { echo "no RTL files read from $(D_DESIGN)"; exit 1; }
	$(call d_bench_sims,$(D_BENCH_DIR)/rtl,$(D_BENCH_RTL),,)

# The netlist runs without the cells' timing, and its scan inputs stay low
# as the bench drives them.
bench-d-netlist: $(D_BENCH_DIR)/cells.v
	@test -f $(D_NETLIST) || { echo "no netlist $(D_NETLIST)"; exit 1; }
	$(call d_bench_sims,$(D_BENCH_DIR)/netlist,$(D_NETLIST),-DGATES,$(BENCH_NETLIST_OPTIONS))
	@echo "netlist $(D_NETLIST), sha256 $$(sha256sum < $(D_NETLIST) | cut -c1-16)..."

# C'S ACCESS CHECKER
# The locked checker with C's patch, copied into D's build folder
D_TEST_RTL ?= $(D_RTL_FILES)
D_CHECKER   = $(D_BENCH_DIR)/tb/rht_access_checks.sv

$(D_CHECKER): tb/rht_access_checks.sv $(C_CHECKER_PATCH)
	@scratch=$(D_BENCH_DIR)/checker.new.$$$$; rm -rf $$scratch; mkdir -p $$scratch/tb $(@D); \
	cp tb/rht_access_checks.sv $$scratch/tb/; \
	patch -s -p1 -d $$scratch --no-backup-if-mismatch < $(C_CHECKER_PATCH) \
	  || { echo "$(C_CHECKER_PATCH) does not apply to tb/rht_access_checks.sv"; rm -rf $$scratch; exit 1; }; \
	mv $$scratch/tb/rht_access_checks.sv $@; \
	rm -rf $$scratch

# LOCKED BENCH WITH C'S CHECKER
# A run passes only when the simulator exits with 0, the bench's last
# verdict is BENCH PASS and the checker prints its PASS summary.
D_ACCESS_DIR      = $(D_BENCH_DIR)/access_checks
D_ACCESS_PERIODS ?= 8.695 7.692

# $(1) period, $(2) run
define d_access_check
	@mkdir -p $(D_ACCESS_DIR)/$(1)
	@log=$(D_ACCESS_DIR)/$(1)/$(2).log; \
	$(SIM) sim $(SIM_OPTIONS) -f $(D_KIT_MODELS) $(D_TEST_RTL) $(BENCH_FILES) $(D_CHECKER) \
	  --top regulus_ht_tb +$(subst $(BENCH_COMMA), +,$(2)) +period_ns=$(1) > $$log 2>&1; status=$$?; \
	verdict=FAIL; \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] \
	   && grep -q '^ACCESS CHECKS PASS' $$log; then verdict=PASS; fi; \
	summary=$$(grep -h '^ACCESS CHECKS' $$log); \
	echo "$$verdict $(1) ns $(2): $${summary:-no summary from the checker}" | tee -a $(D_ACCESS_DIR)/summary.txt; \
	test $$verdict = PASS || grep -h -e '^ERROR' -e '^BENCH' -e '^Too many' $$log | head -n 6

endef

access-checks-d: d-rtl $(D_CHECKER)
	rm -rf $(D_ACCESS_DIR)
	mkdir -p $(D_ACCESS_DIR)
	@test -n "$(D_LOCKED_RUNS)" || { echo "access-checks-d: no bench runs read from $(D_DESIGN)"; exit 1; }
	@test -n "$(D_TEST_RTL)" || { echo "access-checks-d: no RTL files read from $(D_DESIGN)"; exit 1; }
	@date +%s > $(D_ACCESS_DIR)/start
	$(foreach period,$(D_ACCESS_PERIODS),$(foreach run,$(D_LOCKED_RUNS),$(call d_access_check,$(period),$(run))))
	@expected=$(words $(foreach period,$(D_ACCESS_PERIODS),$(D_LOCKED_RUNS))); \
	passed=$$(grep -c '^PASS' $(D_ACCESS_DIR)/summary.txt); \
	echo "access-checks-d: $$passed of $$expected runs passed in $$(( $$(date +%s) - $$(cat $(D_ACCESS_DIR)/start) )) s"; \
	test $$passed -eq $$expected

# HELD-REQUEST TEST
# C's groups and phases, run by C's macro on D's RTL.
D_HELD_DIR = $(D_BENCH_DIR)/held_request

held-request-d: d-rtl $(D_CHECKER)
	rm -rf $(D_HELD_DIR)
	mkdir -p $(D_HELD_DIR)
	@test -n "$(D_TEST_RTL)" -a -n "$(C_HELD_GROUPS)" || { echo "held-request-d: no RTL files or held-request groups"; exit 1; }
	@test -f "$(C_HELD_BENCH)" || { echo "held-request-d: no held-request test"; exit 1; }
	@date +%s > $(D_HELD_DIR)/start
	$(foreach group,$(C_HELD_GROUPS),$(foreach phase,$(C_HELD_PHASES),$(call held_request_run,$(D_HELD_DIR),$(group),$(phase),$(D_TEST_RTL),$(D_CHECKER))))
	@expected=$(words $(foreach group,$(C_HELD_GROUPS),$(C_HELD_PHASES))); \
	passed=$$(grep -c '^PASS' $(D_HELD_DIR)/summary.txt); \
	cases=$$(grep -h -o '[0-9]* cases' $(D_HELD_DIR)/summary.txt | awk '{ total += $$1 } END { print total + 0 }'); \
	failed=$$(grep -h -o '[0-9]* failed' $(D_HELD_DIR)/summary.txt | awk '{ total += $$1 } END { print total + 0 }'); \
	echo "held-request-d: $$passed of $$expected runs passed, $$cases cases, $$failed failed, in $$(( $$(date +%s) - $$(cat $(D_HELD_DIR)/start) )) s"; \
	test $$passed -eq $$expected

# BROKEN COPIES
# Each of C's broken patches is applied to a copy of D's RTL. They reach
# only the bridge and the register file, which D's patch leaves as C has
# them, so the order gives the same copy as C's patch, the broken one and
# then D's.
D_HELD_BROKEN_DIR = $(D_BENCH_DIR)/broken

# $(1) broken copy
define d_held_broken_copy
	@mkdir -p $(D_HELD_BROKEN_DIR)/$(1)/rtl
	@cp $(D_RTL_DIR)/*.sv $(D_HELD_BROKEN_DIR)/$(1)/rtl/
	@patch -s -p2 -d $(D_HELD_BROKEN_DIR)/$(1)/rtl --no-backup-if-mismatch < eco/c/broken/$(1).patch \
	  || { echo "eco/c/broken/$(1).patch does not apply to D's RTL"; exit 1; }
	$(foreach group,$(C_HELD_GROUPS),$(foreach phase,$(C_HELD_PHASES),$(call held_request_run,$(D_HELD_BROKEN_DIR)/$(1),$(group),$(phase),$(patsubst $(D_RTL_DIR)/%,$(D_HELD_BROKEN_DIR)/$(1)/rtl/%,$(D_RTL_FILES)),$(D_CHECKER))))
	@summary=$(D_HELD_BROKEN_DIR)/$(1)/summary.txt; \
	failing=$$(grep -c '^FAIL' $$summary); \
	groups=$$(grep '^FAIL' $$summary | cut -d ' ' -f 2 | uniq | tr '\n' ' '); \
	echo "$(1): $$failing of $$(grep -c . $$summary) runs failed$${groups:+, in }$$groups"; \
	if [ $$failing -gt 0 ]; then \
	  echo "$(1) caught" >> $(D_HELD_BROKEN_DIR)/caught.txt; \
	  first=$$(grep -m 1 '^FAIL' $$summary | sed -e 's/^FAIL \([a-z_]*\) at pix_first \([0-9.]*\) ns.*/\1.\2/'); \
	  grep -h -m 1 -e '^ERROR' -e '^HELD FAIL' $(D_HELD_BROKEN_DIR)/$(1)/$$first.log; \
	fi

endef

held-request-broken-d: d-rtl $(D_CHECKER)
	rm -rf $(D_HELD_BROKEN_DIR)
	mkdir -p $(D_HELD_BROKEN_DIR)
	@test -n "$(C_BROKEN)" || { echo "held-request-broken-d: no broken copies listed"; exit 1; }
	@date +%s > $(D_HELD_BROKEN_DIR)/start
	$(foreach copy,$(C_BROKEN),$(call d_held_broken_copy,$(copy)))
	@expected=$(words $(C_BROKEN)); \
	caught=$$(grep -c caught $(D_HELD_BROKEN_DIR)/caught.txt 2>/dev/null); \
	echo "held-request-broken-d: $${caught:-0} of $$expected broken copies of D fail the held-request test, in $$(( $$(date +%s) - $$(cat $(D_HELD_BROKEN_DIR)/start) )) s"; \
	test "$${caught:-0}" -eq $$expected

# OWN MUTANTS OF THE LINE-BUFFER PATCH
# A patch of d/mutants/ is applied to a copy of D's RTL, and the copy runs
# the locked bench's runs and the bank-boundary test in the simulator. A run
# that prints no verdict fails the target instead of counting as a catch,
# and a bench run that passes the time limit counts as a catch. The
# bank-boundary test must first pass on D's RTL, so that its failures are
# the mutants'. bench-d does the same for the bench.
D_MUTANT_DIR     = $(D_BENCH_DIR)/mutants
D_MUTANT_PATCHES = d/mutants
D_MUTANT_LIMIT  ?= 900
D_MUTANTS = read_bank_stuck_0 read_bank_inverted write_bank_stuck_0 write_bank_inverted bank_from_bit_9 \
            read_address_bit9_stuck_0 write_address_bit9_stuck_0 request_bank_swapped write_flag_bank_swapped \
            collision_bank_inverted collision_buffer_only stage_bank_stuck_0 stage_bank_stuck_1 \
            transport_enable_inverted transport_buffer_inverted queue_column_inverted

# EQUIVALENT MUTANTS
# make mutant-proof-collision-d proves this one unobservable at the ports
# from reset, so it is reported as equivalent, not as a miss. The target
# fails on any other survivor and on a listed one that is caught.
# - collision_buffer_only: a read also waits for a write to the other bank of
#   its buffer. The read then issues in a later cycle with the same data,
#   since a position is written once a line, and the queue's three credits
#   still cover the input stage's one pop in three cycles. The bank-boundary
#   test reaches such a wait 47 times, and make port-compare-d-collision
#   finds the block's and the line buffer's ports equal in every cycle of the
#   12 runs and the bank-boundary test.
D_MUTANTS_EQUIVALENT = collision_buffer_only

# $(1) mutant
define d_mutant
	@rm -rf $(D_MUTANT_DIR)/$(1)
	@mkdir -p $(D_MUTANT_DIR)/$(1)/rtl
	@cp $(D_RTL_DIR)/*.sv $(D_MUTANT_DIR)/$(1)/rtl/
	@patch -s -p2 -d $(D_MUTANT_DIR)/$(1)/rtl --no-backup-if-mismatch < $(D_MUTANT_PATCHES)/$(1).patch \
	  || { echo "$(D_MUTANT_PATCHES)/$(1).patch does not apply to D's RTL"; exit 1; }
	$(call bank_boundary_run,$(D_MUTANT_DIR)/$(1)/bank_boundary.log,$(patsubst $(D_RTL_DIR)/%,$(D_MUTANT_DIR)/$(1)/rtl/%,$(D_RTL_FILES)))
	@folder=$(D_MUTANT_DIR)/$(1); \
	sources="$(patsubst $(D_RTL_DIR)/%,$(D_MUTANT_DIR)/$(1)/rtl/%,$(D_RTL_FILES))"; \
	bench=""; broken=""; first=""; \
	for run in $(D_LOCKED_RUNS); do \
	  log=$$folder/bench.$$run.log; \
	  timeout $(D_MUTANT_LIMIT) $(SIM) sim $(SIM_OPTIONS) -f $(D_KIT_MODELS) $$sources $(BENCH_FILES) --top regulus_ht_tb \
	    +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(D_BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    bench="$$bench $$run"; first=$${first:-"$$run stopped after $(D_MUTANT_LIMIT) s"}; \
	  elif ! grep -q -e '^BENCH PASS' -e '^BENCH FAIL' -e '^ERROR' $$log; then broken="$$broken $$log"; \
	  elif [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    bench="$$bench $$run"; \
	    first=$${first:-$$(grep -h -m 1 -e '^ERROR' -e '^BENCH FAIL' -e 'Assertion' $$log)}; \
	  fi; \
	done; \
	boundary=$$(cat $$folder/bank_boundary.log.verdict); \
	case "$$boundary" in \
	  PASS) boundary=passed ;; \
	  FAIL) boundary=failed; first=$${first:-$$(grep -h -m 1 -e '^ERROR' -e '^CASE .* FAIL' $$folder/bank_boundary.log)} ;; \
	  *) broken="$$broken $$folder/bank_boundary.log" ;; \
	esac; \
	if [ -n "$$broken" ]; then verdict=broken; elif [ -n "$$bench" ] || [ "$$boundary" = failed ]; then verdict=caught; \
	elif echo " $(D_MUTANTS_EQUIVALENT) " | grep -q " $(1) "; then verdict=equivalent; else verdict=survived; fi; \
	echo "$$verdict $(1): bench $$(echo $$bench | wc -w) of $(words $(D_LOCKED_RUNS)), bank-boundary $$boundary$${bench:+, bench runs:$$bench}" \
	  | tee -a $(D_MUTANT_DIR)/summary.txt; \
	test -z "$$first" || echo "  $$first" | cut -c1-220 | tee -a $(D_MUTANT_DIR)/summary.txt; \
	test -z "$$broken" || echo "  no verdict in:$$broken"

endef

mutants-d: d-rtl $(D_BANK_PIXELS)
	rm -rf $(D_MUTANT_DIR)
	mkdir -p $(D_MUTANT_DIR)
	@test -n "$(D_LOCKED_RUNS)" -a -n "$(D_BENCH_PERIOD)" || { echo "mutants-d: no bench runs or period read from $(D_DESIGN)"; exit 1; }
	@test -f "$(D_BANK_BENCH)" -a -f "$(D_BANK_PIXELS)" || { echo "mutants-d: no bank-boundary test or its vectors"; exit 1; }
	@date +%s > $(D_MUTANT_DIR)/start
	$(call bank_boundary_run,$(D_MUTANT_DIR)/unchanged/bank_boundary.log,$(D_RTL_FILES))
	@test "$$(cat $(D_MUTANT_DIR)/unchanged/bank_boundary.log.verdict)" = PASS \
	  || { echo "mutants-d: the bank-boundary test does not pass on D's RTL"; exit 1; }
	$(foreach mutant,$(D_MUTANTS),$(call d_mutant,$(mutant)))
	@total=$(words $(D_MUTANTS)); \
	caught=$$(grep -c '^caught' $(D_MUTANT_DIR)/summary.txt); \
	by_bench=$$(grep '^caught' $(D_MUTANT_DIR)/summary.txt | grep -c -v ': bench 0 of'); \
	by_boundary=$$(grep '^caught' $(D_MUTANT_DIR)/summary.txt | grep -c 'bank-boundary failed'); \
	equivalent=$$(grep '^equivalent' $(D_MUTANT_DIR)/summary.txt | cut -d' ' -f2 | tr -d : | sort | xargs); \
	survivors=$$(grep '^survived' $(D_MUTANT_DIR)/summary.txt | cut -d' ' -f2 | tr -d : | sort | xargs); \
	broken=$$(grep -c '^broken' $(D_MUTANT_DIR)/summary.txt); \
	echo "mutants-d: $$caught of $$total caught ($$by_bench by the locked bench, $$by_boundary by the bank-boundary test), equivalent by proof: $${equivalent:-none}, survivors: $${survivors:-none}, in $$(( $$(date +%s) - $$(cat $(D_MUTANT_DIR)/start) )) s"; \
	test $$broken -eq 0 || { echo "mutants-d: $$broken mutants gave a run with no verdict"; exit 1; }; \
	test -z "$$survivors" || { echo "mutants-d: survivors with neither a test nor a proof"; exit 1; }; \
	test "$$equivalent" = "$$(echo $(filter $(D_MUTANTS),$(D_MUTANTS_EQUIVALENT)) | tr ' ' '\n' | sort | xargs)" \
	  || { echo "mutants-d: a mutant proved equivalent was caught ($(or $(filter $(D_MUTANTS),$(D_MUTANTS_EQUIVALENT)),none) listed)"; exit 1; }
