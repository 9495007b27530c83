# LOCKED BENCH ON REVISION C
# The bench's runs of design_c.json on C's RTL and on C's final netlist, in
# the project's simulator and in Verilator as bench-sims builds it. Included
# by the Makefile after eco/c/c.mk, bench.mk and tools/c_tests.mk.
C_BENCH_DIR    ?= build/c_bench
C_NETLIST      ?= build/flow_c/6_final.v
C_BENCH_RTL    ?= $(C_RTL_FILES)
C_LOCKED_RUNS  := $(shell python3 -c 'import json; print(*[",".join(p.replace("+", "").split()) for p in json.load(open("$(C_DESIGN)"))["bench"]["plusargs"]])' 2>/dev/null)
C_BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(C_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
C_BENCH_ARGS    = +$(subst $(BENCH_COMMA), +,$(1)) +period_ns=$(C_BENCH_PERIOD)

.PHONY: bench-c bench-c-netlist mutants-c

$(C_BENCH_DIR)/cells.v: scripts/liberty_models.py
	@mkdir -p $(C_BENCH_DIR)
	python3 scripts/liberty_models.py $(MODEL_LIB) $@

# $(1) folder, $(2) design sources, $(3) more Verilator options, $(4) more
# simulator options. Each simulator writes a log a run, and the comparison
# passes only if every run passes in both and prints the same lines.
define c_bench_sims
	@test -n "$(C_LOCKED_RUNS)" -a -n "$(C_BENCH_PERIOD)" || { echo "no bench runs or period read from $(C_DESIGN)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/verilator $(1)/simulator
	@date +%s > $(1)/start
	$(VERILATOR) $(VERILATOR_OPTIONS) $(3) --Mdir $(1)/verilator/obj $(C_BENCH_DIR)/cells.v $(SRAM_MODELS) \
	  $(2) $(BENCH_FILES) > $(1)/verilator/build.log 2>&1 \
	  || { tail -n 20 $(1)/verilator/build.log; exit 1; }
	$(foreach run,$(C_LOCKED_RUNS),$(1)/verilator/obj/bench $(call C_BENCH_ARGS,$(run)) \
	  > $(1)/verilator/$(run).log 2>&1 || true;)
	$(foreach run,$(C_LOCKED_RUNS),$(call bench_sim,$(1)/simulator/$(run).log,$(2) $(BENCH_FILES),$(call C_BENCH_ARGS,$(run)),$(4)))
	@python3 scripts/bench_compare.py $(1)/verilator $(1)/simulator $(addsuffix .log,$(C_LOCKED_RUNS)) \
	  > $(1)/compare.txt 2>&1; status=$$?; cat $(1)/compare.txt; test $$status -eq 0
	@echo "$(notdir $(1)): $(words $(C_LOCKED_RUNS)) runs pass alike in both simulators, in $$(( $$(date +%s) - $$(cat $(1)/start) )) s"
endef

bench-c: c-rtl $(C_BENCH_DIR)/cells.v
	@test -n "$(C_BENCH_RTL)" || { echo "no RTL files read from $(C_DESIGN)"; exit 1; }
	$(call c_bench_sims,$(C_BENCH_DIR)/rtl,$(C_BENCH_RTL),,)

# The netlist runs without the cells' timing, and its scan inputs stay low
# as the bench drives them.
bench-c-netlist: $(C_BENCH_DIR)/cells.v
	@test -f $(C_NETLIST) || { echo "no netlist $(C_NETLIST)"; exit 1; }
	$(call c_bench_sims,$(C_BENCH_DIR)/netlist,$(C_NETLIST),-DGATES,$(BENCH_NETLIST_OPTIONS))
	@echo "netlist $(C_NETLIST), sha256 $$(sha256sum < $(C_NETLIST) | cut -c1-16)..."

# OWN MUTANTS OF THE NEW LOGIC
# Each register of the patch stuck at 0 and at 1, inverted where it is read
# and without its reset, each condition inverted, command_tag loaded in
# every cycle, and the one survivor of sign-off's draw outside the new logic. A patch of eco/c/mutants/ is applied
# to a copy of C's RTL, and the copy runs the locked bench's runs and the
# held-request test's groups in the simulator. A mutant without its reset
# starts at the complement of its reset value, since an unknown start would
# be caught by the simulator's pessimism alone. A run that prints no verdict
# of its test fails the target instead of counting as a catch.
C_MUTANT_DIR     = $(C_BENCH_DIR)/mutants
C_MUTANT_PATCHES = eco/c/mutants
C_MUTANTS = fresh_stuck_0 fresh_stuck_1 fresh_inverted fresh_lost_reset fresh_clear_inverted fresh_set_inverted \
            tag_stuck_0 tag_stuck_1 tag_inverted tag_lost_reset tag_condition_inverted tag_request_inverted \
            tag_value_inverted kept_sync_stuck_0 kept_sync_stuck_1 kept_sync_inverted kept_sync_lost_reset \
            command_tag_stuck_0 command_tag_stuck_1 command_tag_inverted command_tag_enable_inverted \
            command_tag_every_cycle kept_tag_stuck_0 kept_tag_stuck_1 kept_tag_inverted kept_tag_lost_reset \
            kept_valid_stuck_0 kept_valid_stuck_1 kept_valid_inverted kept_valid_lost_reset kept_condition_inverted \
            repeat_stuck_0 repeat_stuck_1 repeat_compare_inverted repeat_valid_stuck_1 write_repeat_inverted \
            kept_output_stuck_0 kept_output_stuck_1 kept_output_inverted drawn_29_start_ignores_ack

# EQUIVALENT MUTANTS
# make mutant-proofs-c proves these five unobservable at the ports from
# reset, so they are reported as equivalent, not as misses. The target
# fails on any other survivor and on a listed one that is caught. A lost
# reset starts free in the proof, and the proof assumes what
# tools/c_proofs.mk states. fresh_lost_reset, which the proof finds
# changed, is caught by the checker's rule on the request that the bridge
# issues again after a short pixel reset.
C_MUTANTS_EQUIVALENT = tag_lost_reset kept_sync_lost_reset kept_tag_lost_reset command_tag_enable_inverted \
                       command_tag_every_cycle

# $(1) mutant
define c_mutant
	@rm -rf $(C_MUTANT_DIR)/$(1)
	@mkdir -p $(C_MUTANT_DIR)/$(1)/rtl
	@cp $(C_RTL_DIR)/*.sv $(C_MUTANT_DIR)/$(1)/rtl/
	@patch -s -p2 -d $(C_MUTANT_DIR)/$(1)/rtl --no-backup-if-mismatch < $(C_MUTANT_PATCHES)/$(1).patch \
	  || { echo "$(C_MUTANT_PATCHES)/$(1).patch does not apply to C's RTL"; exit 1; }
	@folder=$(C_MUTANT_DIR)/$(1); \
	sources="$(patsubst $(C_RTL_DIR)/%,$(C_MUTANT_DIR)/$(1)/rtl/%,$(C_RTL_FILES))"; \
	bench=""; held=""; broken=""; first=""; \
	for run in $(C_LOCKED_RUNS); do \
	  log=$$folder/bench.$$run.log; \
	  $(SIM) sim $(SIM_OPTIONS) -f $(KIT_MODELS) $$sources $(BENCH_FILES) --top regulus_ht_tb \
	    +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(C_BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  if ! grep -q -e '^BENCH PASS' -e '^BENCH FAIL' -e '^ERROR' $$log; then broken="$$broken $$log"; \
	  elif [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    bench="$$bench $$run"; \
	    first=$${first:-$$(grep -h -m 1 -e '^ERROR' -e '^BENCH FAIL' -e 'Assertion' $$log)}; \
	  fi; \
	done; \
	for group in $(C_HELD_GROUPS); do \
	  for phase in $(C_HELD_PHASES); do \
	    log=$$folder/held.$$group.$$phase.log; \
	    $(SIM) sim $(SIM_OPTIONS) -f $(KIT_MODELS) $$sources $(C_HELD_BENCH) $(C_CHECKER) \
	      --top held_request_tb +group=$$group +pix_first=$$phase > $$log 2>&1; status=$$?; \
	    if ! grep -q -e '^HELD-REQUEST' -e '^ACCESS CHECKS' $$log; then broken="$$broken $$log"; \
	    elif [ $$status -ne 0 ] || ! grep -q '^HELD-REQUEST PASS' $$log || ! grep -q '^ACCESS CHECKS PASS' $$log; then \
	      held="$$held $$group@$$phase"; \
	      first=$${first:-$$(grep -h -m 1 -e '^HELD FAIL' -e 'ACCESS: ' -e '^ERROR' -e 'Assertion' $$log)}; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$broken" ]; then verdict=broken; elif [ -n "$$bench$$held" ]; then verdict=caught; \
	elif echo " $(C_MUTANTS_EQUIVALENT) " | grep -q " $(1) "; then verdict=equivalent; else verdict=survived; fi; \
	echo "$$verdict $(1): bench $$(echo $$bench | wc -w) of $(words $(C_LOCKED_RUNS)), held-request $$(echo $$held | wc -w) of $(words $(foreach group,$(C_HELD_GROUPS),$(C_HELD_PHASES)))$${bench:+, bench runs:$$bench}$${held:+, held-request groups: $$(echo $$held | tr " " "\n" | cut -d@ -f1 | sort -u | xargs)}" \
	  | tee -a $(C_MUTANT_DIR)/summary.txt; \
	test -z "$$first" || echo "  $$first" | cut -c1-220 | tee -a $(C_MUTANT_DIR)/summary.txt; \
	test -z "$$broken" || echo "  no verdict in:$$broken"

endef

mutants-c: c-rtl c-checker
	rm -rf $(C_MUTANT_DIR)
	mkdir -p $(C_MUTANT_DIR)
	@test -n "$(C_LOCKED_RUNS)" -a -n "$(C_HELD_GROUPS)" || { echo "mutants-c: no bench runs or held-request groups"; exit 1; }
	@test -f "$(C_HELD_BENCH)" -a -f "$(C_CHECKER)" || { echo "mutants-c: no held-request test or C's checker"; exit 1; }
	@date +%s > $(C_MUTANT_DIR)/start
	$(foreach mutant,$(C_MUTANTS),$(call c_mutant,$(mutant)))
	@total=$(words $(C_MUTANTS)); \
	caught=$$(grep -c '^caught' $(C_MUTANT_DIR)/summary.txt); \
	by_bench=$$(grep '^caught' $(C_MUTANT_DIR)/summary.txt | grep -c -v ': bench 0 of'); \
	equivalent=$$(grep '^equivalent' $(C_MUTANT_DIR)/summary.txt | cut -d' ' -f2 | tr -d : | sort | xargs); \
	survivors=$$(grep '^survived' $(C_MUTANT_DIR)/summary.txt | cut -d' ' -f2 | tr -d : | sort | xargs); \
	broken=$$(grep -c '^broken' $(C_MUTANT_DIR)/summary.txt); \
	echo "mutants-c: $$caught of $$total caught ($$by_bench by the locked bench), equivalent by proof: $${equivalent:-none}, survivors: $${survivors:-none}, in $$(( $$(date +%s) - $$(cat $(C_MUTANT_DIR)/start) )) s"; \
	test $$broken -eq 0 || { echo "mutants-c: $$broken mutants gave a run with no verdict"; exit 1; }; \
	test -z "$$survivors" || { echo "mutants-c: survivors with neither a test nor a proof"; exit 1; }; \
	test "$$equivalent" = "$$(echo $(filter $(C_MUTANTS),$(C_MUTANTS_EQUIVALENT)) | tr ' ' '\n' | sort | xargs)" \
	  || { echo "mutants-c: a mutant proved equivalent was caught ($(or $(filter $(C_MUTANTS),$(C_MUTANTS_EQUIVALENT)),none) listed)"; exit 1; }
