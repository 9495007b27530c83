# REVISION D2: LOCKED BENCH, ACCESS CHECKS, HELD-REQUEST TEST AND MUTANTS
# D1's macros run on D2's RTL and netlist. Variables that a macro reads
# are set per target and private, so that the prerequisites that rebuild
# D1's and D2's RTL keep their own values. Included by the Makefile after
# d2/d2.mk and tools/d1_bench.mk.
D2_TEST_DIR      = build/d2_tests
D2_BENCH_DIR     = build/d2_bench
D2_CHECKER       = $(D2_TEST_DIR)/tb/rht_access_checks.sv
D2_NETLIST      ?= $(D2_RESULTS)/6_final.v
D2_WAIT_NET     ?= u_reg_bridge.ack_wait
D2_LOCKED_RUNS  := $(shell python3 -c 'import json; print(*[",".join(p.replace("+", "").split()) for p in json.load(open("$(D2_DESIGN)"))["bench"]["plusargs"]])' 2>/dev/null)
D2_BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(D2_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)

D2_TARGETS = bench-d2 bench-d2-netlist access-checks-d2 held-request-d2 held-request-d2-netlist \
             write-read-d2 write-read-d2-netlist write-read-d1 write-read-d2-bad mutants-d2

.PHONY: d2-checker $(D2_TARGETS)

$(D2_TARGETS): KIT_MODELS = $(D_KIT_MODELS)

# PATCHED CHECKER
# D1's checker, C's patch and D1's on a copy of the locked one
d2-checker: $(D2_CHECKER)

$(D2_CHECKER): tb/rht_access_checks.sv $(C_CHECKER_PATCH) $(D1_CHECKER_PATCH)
	@scratch=$(D2_TEST_DIR)/checker.new.$$$$; rm -rf $$scratch; mkdir -p $$scratch/tb $(@D); \
	cp tb/rht_access_checks.sv $$scratch/tb/; \
	patch -s -p1 -d $$scratch --no-backup-if-mismatch < $(C_CHECKER_PATCH) \
	  || { echo "$(C_CHECKER_PATCH) does not apply to tb/rht_access_checks.sv"; rm -rf $$scratch; exit 1; }; \
	patch -s -p1 -d $$scratch --no-backup-if-mismatch < $(D1_CHECKER_PATCH) \
	  || { echo "$(D1_CHECKER_PATCH) does not apply to C's checker"; rm -rf $$scratch; exit 1; }; \
	mv $$scratch/tb/rht_access_checks.sv $@; \
	rm -rf $$scratch

# LOCKED BENCH IN TWO SIMULATORS
$(D2_BENCH_DIR)/cells.v: scripts/liberty_models.py
	@mkdir -p $(D2_BENCH_DIR)
	python3 scripts/liberty_models.py $(MODEL_LIB) $@

bench-d2 bench-d2-netlist: private D1_BENCH_DIR = $(D2_BENCH_DIR)
bench-d2 bench-d2-netlist: private D1_LOCKED_RUNS = $(D2_LOCKED_RUNS)
bench-d2 bench-d2-netlist: private D1_BENCH_PERIOD = $(D2_BENCH_PERIOD)

bench-d2: d2-rtl $(D2_BENCH_DIR)/cells.v
	@test -n "$(D2_RTL_FILES)" || { echo "no RTL files read from $(D2_DESIGN)"; exit 1; }
	$(call d1_bench_sims,$(D2_BENCH_DIR)/rtl,$(D2_RTL_FILES),,)

# The netlist runs without the cells' timing, and its scan inputs stay low
# as the bench drives them.
bench-d2-netlist: $(D2_BENCH_DIR)/cells.v
	@test -f $(D2_NETLIST) || { echo "no netlist $(D2_NETLIST): make final-d2 writes it, or set D2_NETLIST"; exit 1; }
	@gates=$$(grep -c '^ *sg13g2_slgcp_1 ' $(D2_NETLIST)); echo "netlist $(D2_NETLIST): $$gates clock gates"
	$(call d1_bench_sims,$(D2_BENCH_DIR)/netlist,$(D2_NETLIST),-DGATES,$(BENCH_NETLIST_OPTIONS))
	@echo "netlist $(D2_NETLIST), sha256 $$(sha256sum < $(D2_NETLIST) | cut -c1-16)..."

# LOCKED BENCH WITH D1'S CHECKER
access-checks-d2: private D1_RTL_FILES = $(D2_RTL_FILES)
access-checks-d2: private D1_CHECKER = $(D2_CHECKER)
access-checks-d2: private D1_ACCESS_DIR = $(D2_TEST_DIR)/access_checks
access-checks-d2: private D1_LOCKED_RUNS = $(D2_LOCKED_RUNS)

access-checks-d2: d2-rtl $(D2_CHECKER)
	rm -rf $(D1_ACCESS_DIR)
	mkdir -p $(D1_ACCESS_DIR)
	@test -n "$(D1_LOCKED_RUNS)" -a -n "$(D1_RTL_FILES)" || { echo "access-checks-d2: no bench runs or RTL files read from $(D2_DESIGN)"; exit 1; }
	@date +%s > $(D1_ACCESS_DIR)/start
	$(foreach period,$(D1_ACCESS_PERIODS),$(foreach run,$(D1_LOCKED_RUNS),$(call d1_access_check,$(period),$(run))))
	@expected=$(words $(foreach period,$(D1_ACCESS_PERIODS),$(D1_LOCKED_RUNS))); \
	passed=$$(grep -c '^PASS' $(D1_ACCESS_DIR)/summary.txt); \
	echo "access-checks-d2: $$passed of $$expected runs passed in $$(( $$(date +%s) - $$(cat $(D1_ACCESS_DIR)/start) )) s"; \
	test $$passed -eq $$expected

# HELD-REQUEST TEST
# D1's groups, overlap_wait among them, at C's three phases of pix_clk
D2_HELD_DIR = $(D2_TEST_DIR)/held_request

held-request-d2: d2-rtl $(D2_CHECKER)
	@test -n "$(D2_RTL_FILES)" || { echo "held-request-d2: no RTL files read from $(D2_DESIGN)"; exit 1; }
	$(call d1_held_runs,$(D2_HELD_DIR),$(D1_HELD_GROUPS),$(D2_RTL_FILES),$(D2_CHECKER))
	$(call d1_held_verdict,$(D2_HELD_DIR),$(D1_HELD_GROUPS),held-request-d2)

# D1's binds give the test and the checker the netlist's flops under the
# RTL's names.
held-request-d2-netlist: $(D2_CHECKER)
	@test -f $(D2_NETLIST) || { echo "no netlist $(D2_NETLIST): make final-d2 writes it, or set D2_NETLIST"; exit 1; }
	$(call d1_netlist_bind,$(D2_NETLIST),$(D2_TEST_DIR)/netlist_bind,$(D2_WAIT_NET))
	$(call d1_held_runs,$(D2_HELD_DIR)_netlist,$(D1_HELD_GROUPS),$(BENCH_NETLIST_OPTIONS) +define+ACCESS_CHECKS_BOUND $(D2_NETLIST),$(D2_CHECKER) $(D1_PROBES) $(D2_TEST_DIR)/netlist_bind/netlist_bind.sv)
	$(call d1_held_verdict,$(D2_HELD_DIR)_netlist,$(D1_HELD_GROUPS),held-request-d2-netlist)

# WRITES AND READS OF EVERY STAGING WORD
# d2/tests/write_read_tb.sv writes both words of every entry, the limits,
# the line length and the enables in several orders, reads them back and
# applies them, and checks through a probe on the register file that every
# word and the working copy load on exactly the edges that D1's registers
# load on. A run is a pix_clk period and the time of its first edge.
D2_WRITE_READ_BENCH = d2/tests/regs_probe.sv d2/tests/write_read_tb.sv
D2_RTL_BIND         = d2/tests/rtl_bind.sv
D2_NETLIST_BIND     = d2/tests/netlist_bind.py
D2_WRITE_READ_DIR   = $(D2_TEST_DIR)/write_read
D2_WRITE_READ_RUNS ?= 8.695,4.0 8.695,1.3 7.692,4.0 7.692,6.1
D2_ACROSS_WORDS     = entry_gate_across_words limits_gate_across_words

# $(1) log, $(2) sources, $(3) run, $(4) more simulator options
define d2_write_read_sim
	$(SIM) sim $(SIM_OPTIONS) $(4) -f $(D_KIT_MODELS) $(2) $(D2_WRITE_READ_BENCH) --top write_read_tb \
	  +period_ns=$(word 1,$(subst $(BENCH_COMMA), ,$(3))) +pix_first=$(word 2,$(subst $(BENCH_COMMA), ,$(3))) > $(1) 2>&1
endef

# $(1) folder, $(2) sources, $(3) run, $(4) more simulator options
define d2_write_read_run
	@mkdir -p $(1)
	@log=$(1)/$(3).log; \
	$(call d2_write_read_sim,$$log,$(2),$(3),$(4)); status=$$?; \
	verdict=FAIL; \
	if [ $$status -eq 0 ] && grep -q '^WRITE-READ PASS' $$log; then verdict=PASS; fi; \
	summary=$$(grep -h '^WRITE-READ' $$log | sed 's/^WRITE-READ [A-Z]*: //'); \
	echo "$$verdict $(3): $${summary:-no summary from the test}" | tee -a $(1)/summary.txt; \
	test $$verdict = PASS || grep -h -m 3 '^ERROR' $$log || true

endef

# $(1) folder, $(2) sources, $(3) name, $(4) more simulator options
define d2_write_read
	rm -rf $(1)
	mkdir -p $(1)
	@date +%s > $(1)/start
	$(foreach run,$(D2_WRITE_READ_RUNS),$(call d2_write_read_run,$(1),$(2),$(run),$(4)))
	@expected=$(words $(D2_WRITE_READ_RUNS)); \
	passed=$$(grep -c '^PASS' $(1)/summary.txt); \
	echo "$(3): $$passed of $$expected runs passed in $$(( $$(date +%s) - $$(cat $(1)/start) )) s"; \
	test $$passed -eq $$expected
endef

write-read-d2: d2-rtl
	@test -n "$(D2_RTL_FILES)" || { echo "write-read-d2: no RTL files read from $(D2_DESIGN)"; exit 1; }
	$(call d2_write_read,$(D2_WRITE_READ_DIR)/rtl_d2,$(D2_RTL_FILES) $(D2_RTL_BIND),write-read-d2,)

write-read-d1: d1-rtl
	@test -n "$(D1_RTL_FILES)" || { echo "write-read-d1: no RTL files read from $(D1_DESIGN)"; exit 1; }
	$(call d2_write_read,$(D2_WRITE_READ_DIR)/rtl_d1,$(D1_RTL_FILES) $(D2_RTL_BIND),write-read-d1,)

write-read-d2-netlist:
	@test -f $(D2_NETLIST) || { echo "no netlist $(D2_NETLIST): make final-d2 writes it, or set D2_NETLIST"; exit 1; }
	mkdir -p $(D2_WRITE_READ_DIR)
	python3 $(D2_NETLIST_BIND) $(D2_NETLIST) $(D2_WRITE_READ_DIR)/netlist_bind.sv
	@echo "netlist $(D2_NETLIST), sha256 $$(sha256sum < $(D2_NETLIST) | cut -c1-16)..."
	$(call d2_write_read,$(D2_WRITE_READ_DIR)/netlist,$(D2_NETLIST) $(D2_WRITE_READ_DIR)/netlist_bind.sv,write-read-d2-netlist,$(BENCH_NETLIST_OPTIONS))

# GATES ACROSS TWO WORDS
# A copy of D2's RTL with one gate across the two words of an entry or of a
# limit must fail every run, with a wrong value read at the ports.
D2_ACROSS_DIR = $(D2_WRITE_READ_DIR)/across_words

# $(1) patch
define d2_across_words
	@rm -rf $(D2_ACROSS_DIR)/$(1)
	@mkdir -p $(D2_ACROSS_DIR)/$(1)/rtl
	@cp $(D2_RTL_DIR)/*.sv $(D2_ACROSS_DIR)/$(1)/rtl/
	@patch -s -p2 -d $(D2_ACROSS_DIR)/$(1)/rtl --no-backup-if-mismatch < d2/mutants/$(1).patch \
	  || { echo "d2/mutants/$(1).patch does not apply to D2's RTL"; exit 1; }
	@sources="$(patsubst $(D2_RTL_DIR)/%,$(D2_ACROSS_DIR)/$(1)/rtl/%,$(D2_RTL_FILES)) $(D2_RTL_BIND)"; \
	failed=0; \
	for run in $(D2_WRITE_READ_RUNS); do \
	  log=$(D2_ACROSS_DIR)/$(1)/$$run.log; \
	  $(SIM) sim $(SIM_OPTIONS) -f $(D_KIT_MODELS) $$sources $(D2_WRITE_READ_BENCH) --top write_read_tb \
	    +period_ns=$${run%,*} +pix_first=$${run#*,} > $$log 2>&1; \
	  ports=$$(sed -n 's/^WRITE-READ FAIL: .* errors (\([0-9]*\) at the ports.*/\1/p' $$log); \
	  if [ "$${ports:-0}" -gt 0 ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "$(1): $$failed of $(words $(D2_WRITE_READ_RUNS)) runs failed with wrong values at the ports"; \
	grep -h -m 1 '^ERROR.*read of' $(D2_ACROSS_DIR)/$(1)/*.log | head -n 1 | sed 's/^/  /'; \
	test $$failed -eq $(words $(D2_WRITE_READ_RUNS)) || { echo "write-read-d2-bad: the case passed $(1)"; exit 1; }

endef

write-read-d2-bad: d2-rtl
	@date +%s > $(D2_TEST_DIR)/across_start
	$(foreach patch,$(D2_ACROSS_WORDS),$(call d2_across_words,$(patch)))
	@echo "write-read-d2-bad: every copy with a gate across two words failed, in $$(( $$(date +%s) - $$(cat $(D2_TEST_DIR)/across_start) )) s"

# MUTANTS OF THE CLOCK GATES
# A patch of d2/mutants/ is applied to a copy of D2's RTL. The copy runs the
# write-read case once, then the locked bench's runs with D1's checker, and
# the held-request groups only when neither of those catches it. A run that
# prints no verdict fails the target instead of counting as a catch, and a
# run that passes the time limit counts as a catch.
D2_MUTANT_DIR    = $(D2_BENCH_DIR)/mutants
D2_MUTANT_LIMIT ?= 300
D2_MUTANTS = entry_gate_wrong_word limits_gate_wrong_word entry_gate_late working_gate_late limits_working_gate_late \
             rdata_gate_late entry_gate_open enables_gate_open working_gate_open limits_working_gate_open \
             rdata_gate_open entry_gate_shut limits_gate_shut working_gate_shut limits_working_gate_shut \
             rdata_gate_shut entry_gate_across_words limits_gate_across_words working_copy_reset_lost
D2_MUTANT_RUN = $(firstword $(D2_WRITE_READ_RUNS))

# CAUGHT THROUGH THE PROBE ALONE
# These five are caught only by the write-read case's cycle checks, which
# hold each gated register to the edges of D1's enabled one and to its
# reset value while the reset is asserted. The summary names every such
# mutant.
# - entry_gate_late and working_gate_late: the late word is neither read nor
#   copied before the next access, and a copy is made only with the base
#   stage empty, so the first pixel that uses a new entry reaches the
#   distance units at least two cycles after the copy. Their ports equal
#   D2's in every cycle of the 12 bench runs.
# - rdata_gate_late and rdata_gate_open: the hold is loaded after the access,
#   so reg_rdata during the acknowledge of a write shows the written value,
#   where D1 shows the one before. The interface gives reg_rdata only for a
#   read, and a read is made at one instant before reg_ack rises.
# - working_copy_reset_lost: the entries' colors of the working copy lose
#   their reset, as sign-off's mutant 23 on D2. The working copy's gates are
#   open during a reset, so it loads the reset staging copy on the first
#   pix_clk edge of the reset, while the rest of the block is still held.

# $(1) mutant
define d2_mutant
	@rm -rf $(D2_MUTANT_DIR)/$(1)
	@mkdir -p $(D2_MUTANT_DIR)/$(1)/rtl
	@cp $(D2_RTL_DIR)/*.sv $(D2_MUTANT_DIR)/$(1)/rtl/
	@patch -s -p2 -d $(D2_MUTANT_DIR)/$(1)/rtl --no-backup-if-mismatch < d2/mutants/$(1).patch \
	  || { echo "d2/mutants/$(1).patch does not apply to D2's RTL"; exit 1; }
	@folder=$(D2_MUTANT_DIR)/$(1); \
	sources="$(patsubst $(D2_RTL_DIR)/%,$(D2_MUTANT_DIR)/$(1)/rtl/%,$(D2_RTL_FILES))"; \
	case=""; bench=""; checks=""; held=""; broken=""; first=""; \
	log=$$folder/write_read.log; \
	timeout $(D2_MUTANT_LIMIT) $(call d2_write_read_sim,$$log,$$sources $(D2_RTL_BIND),$(D2_MUTANT_RUN),); status=$$?; \
	if [ $$status -eq 124 ]; then case="stopped after $(D2_MUTANT_LIMIT) s"; first="write-read case stopped"; \
	elif grep -q '^WRITE-READ PASS' $$log && [ $$status -eq 0 ]; then :; \
	elif grep -q '^WRITE-READ FAIL' $$log; then \
	  case=$$(sed -n 's/^WRITE-READ FAIL: .* errors (\(.*\))$$/\1/p' $$log); first=$$(grep -h -m 1 '^ERROR' $$log); \
	else broken="$$broken $$log"; fi; \
	for run in $(D2_LOCKED_RUNS); do \
	  log=$$folder/bench.$$run.log; \
	  timeout $(D2_MUTANT_LIMIT) $(SIM) sim $(SIM_OPTIONS) -f $(D_KIT_MODELS) $$sources $(BENCH_FILES) $(D2_CHECKER) \
	    --top regulus_ht_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(D2_BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    bench="$$bench $$run"; first=$${first:-"$$run stopped after $(D2_MUTANT_LIMIT) s"}; \
	  elif ! grep -q -e '^BENCH PASS' -e '^BENCH FAIL' -e '^ERROR' $$log || ! grep -q '^ACCESS CHECKS' $$log; then \
	    broken="$$broken $$log"; \
	  else \
	    if [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	      bench="$$bench $$run"; first=$${first:-$$(grep -h -m 1 -e '^ERROR' -e '^BENCH FAIL' $$log)}; \
	    fi; \
	    if ! grep -q '^ACCESS CHECKS PASS' $$log; then \
	      checks="$$checks $$run"; first=$${first:-$$(grep -h -m 1 'ACCESS: ' $$log)}; \
	    fi; \
	  fi; \
	done; \
	if [ -z "$$case$$bench$$checks$$broken" ]; then \
	  for group in $(D1_HELD_GROUPS); do \
	    for phase in $(C_HELD_PHASES); do \
	      log=$$folder/held.$$group.$$phase.log; \
	      timeout $(D2_MUTANT_LIMIT) $(SIM) sim $(SIM_OPTIONS) -f $(D_KIT_MODELS) $$sources $(C_HELD_BENCH) $(D2_CHECKER) \
	        --top held_request_tb +group=$$group +pix_first=$$phase > $$log 2>&1; status=$$?; \
	      if [ $$status -eq 124 ]; then \
	        held="$$held $$group@$$phase"; first=$${first:-"$$group at $$phase stopped after $(D2_MUTANT_LIMIT) s"}; \
	      elif ! grep -q -e '^HELD-REQUEST' -e '^ACCESS CHECKS' $$log; then broken="$$broken $$log"; \
	      elif [ $$status -ne 0 ] || ! grep -q '^HELD-REQUEST PASS' $$log || ! grep -q '^ACCESS CHECKS PASS' $$log; then \
	        held="$$held $$group@$$phase"; \
	        first=$${first:-$$(grep -h -m 1 -e '^HELD FAIL' -e 'ACCESS: ' -e '^ERROR' $$log)}; \
	      fi; \
	    done; \
	  done; \
	  held_note=", held-request $$(echo $$held | wc -w) of $(words $(foreach group,$(D1_HELD_GROUPS),$(C_HELD_PHASES)))"; \
	fi; \
	if [ -n "$$broken" ]; then verdict=broken; elif [ -n "$$case$$bench$$checks$$held" ]; then verdict=caught; \
	else verdict=survived; fi; \
	echo "$$verdict $(1): write-read $${case:-passed}, bench $$(echo $$bench | wc -w) of $(words $(D2_LOCKED_RUNS)), access checks $$(echo $$checks | wc -w) of $(words $(D2_LOCKED_RUNS))$$held_note$${bench:+, bench runs:$$bench}$${held:+, held-request groups: $$(echo $$held | tr " " "\n" | cut -d@ -f1 | sort -u | xargs)}" \
	  | tee -a $(D2_MUTANT_DIR)/summary.txt; \
	test -z "$$first" || echo "  $$first" | cut -c1-220 | tee -a $(D2_MUTANT_DIR)/summary.txt; \
	test -z "$$broken" || echo "  no verdict in:$$broken"

endef

mutants-d2: d2-rtl $(D2_CHECKER)
	rm -rf $(D2_MUTANT_DIR)
	mkdir -p $(D2_MUTANT_DIR)
	@test -n "$(D2_LOCKED_RUNS)" -a -n "$(D2_BENCH_PERIOD)" || { echo "mutants-d2: no bench runs or period read from $(D2_DESIGN)"; exit 1; }
	@date +%s > $(D2_MUTANT_DIR)/start
	@$(call d2_write_read_sim,$(D2_MUTANT_DIR)/unchanged.log,$(D2_RTL_FILES) $(D2_RTL_BIND),$(D2_MUTANT_RUN),); \
	grep -q '^WRITE-READ PASS' $(D2_MUTANT_DIR)/unchanged.log \
	  || { echo "mutants-d2: the write-read case does not pass on D2's RTL"; exit 1; }
	$(foreach mutant,$(D2_MUTANTS),$(call d2_mutant,$(mutant)))
	@total=$(words $(D2_MUTANTS)); \
	caught=$$(grep -c '^caught' $(D2_MUTANT_DIR)/summary.txt); \
	by_bench=$$(grep '^caught' $(D2_MUTANT_DIR)/summary.txt | grep -c -v ', bench 0 of'); \
	by_case=$$(grep '^caught' $(D2_MUTANT_DIR)/summary.txt | grep -c -v 'write-read passed'); \
	by_probe=$$(grep '^caught' $(D2_MUTANT_DIR)/summary.txt \
	  | grep ': write-read 0 at the ports, 0 in the working copy, [0-9]* in cycle checks, bench 0 of [0-9]*, access checks 0 of [0-9]*$$' \
	  | cut -d' ' -f2 | tr -d : | sort | xargs); \
	survivors=$$(grep '^survived' $(D2_MUTANT_DIR)/summary.txt | cut -d' ' -f2 | tr -d : | sort | xargs); \
	broken=$$(grep -c '^broken' $(D2_MUTANT_DIR)/summary.txt); \
	echo "mutants-d2: $$caught of $$total caught ($$by_case by the write-read case, $$by_bench by the locked bench, through the probe alone: $${by_probe:-none}), survivors: $${survivors:-none}, in $$(( $$(date +%s) - $$(cat $(D2_MUTANT_DIR)/start) )) s"; \
	test $$broken -eq 0 || { echo "mutants-d2: $$broken mutants gave a run with no verdict"; exit 1; }; \
	test -z "$$survivors" || { echo "mutants-d2: survivors with no test that catches them"; exit 1; }
