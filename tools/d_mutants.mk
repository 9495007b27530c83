# SIGN-OFF'S SURVIVORS ON DERIVATIVE D
# Sign-off's draw on D leaves four survivors. 92 and 109 are A's 94 and 109
# in D's RTL, and make mutant-proofs-d proves both unobservable from reset as
# make mutant-proofs does for A. 24 and 104 are C's survivors 29 and 104,
# which make survivors-d runs against the held-request test on D. Included by
# the Makefile after tools/mutants.mk, tools/c_tests.mk, d/d.mk and
# tools/d_bench.mk.
D_SURVIVOR_DIR     ?= build/d_mutants
D_SURVIVOR_WALL    ?= 600
D_SURVIVOR_THREADS ?= 4

.PHONY: mutant-proofs-d mutant-109-d mutant-92-d mutant-proofs-d-bad survivors-d

mutant-proofs-d: mutant-109-d mutant-92-d

# $(1) folder, $(2) patch. D's RTL is copied to $(1)/rtl and patched there.
define d_survivor_copy
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(D_RTL_DIR)/*.sv $(1)/rtl/
	patch -s -p2 -d $(1)/rtl --no-backup-if-mismatch < $(2) \
	  || { echo "$(2) does not apply to D's RTL"; exit 1; }
endef

# MUTANT 109
# The job of make mutant-109 on D's copies of the loop front, with the
# thread counts of both readers pinned. The wrapper was written for the
# released files, so D's copies must be equal to them.
D_LOOP_FRONT_FILES = $(notdir $(LOOP_FRONT_RTL))

# $(1) folder, $(2) RTL folder of the golden, $(3) RTL folder of the candidate
define d_loop_front_job
	rm -rf $(1)/in
	mkdir -p $(1)/in
	$(SYNTH) ref --threads $(D_SURVIVOR_THREADS) --top rht_loop_front --lib $(CELL_LIB) \
	  --findings $(1)/in/findings.txt -o $(1)/in/golden.v $(addprefix $(2)/,$(D_LOOP_FRONT_FILES)) $(LOOP_FRONT) \
	  > $(1)/ref.log 2>&1
	$(YOSYS) -q -l $(1)/elaborate.log -p 'read_liberty -lib $(CELL_LIB); \
	  read_slang $(addprefix $(3)/,$(D_LOOP_FRONT_FILES)) $(LOOP_FRONT) --top rht_loop_front --threads $(D_SURVIVOR_THREADS); \
	  proc; flatten; opt_dff -nodffe -nosdff; techmap; setundef -zero; opt_clean; \
	  write_verilog -noattr -noexpr $(1)/in/candidate.v'
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/golden.v.boxes']" \
	  "  - ['in/candidate.v', 'in/golden.v.boxes']" \
	  "verilog_design1_top: 'rht_loop_front'" \
	  "verilog_design2_top: 'rht_loop_front'" \
	  "liberty_files: ['$(CELL_LIB)']" \
	  "mode: reset" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: ['pix_clk']" \
	  "reset: {pix_rst_n: 0}" \
	  "reset_cycles: 2" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "threads: $(D_SURVIVOR_THREADS)" \
	  "budget_wall_s: $(D_SURVIVOR_WALL)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equiv.log'" \
	  "trace_vcd: 'trace.vcd'" > $(1)/job.yaml
endef

# $(1) folder with job.yaml, $(2) the exit status that passes. Only exit 0
# proves and only exit 1 finds a difference; a run out of budget ends in 2
# and fails either way.
define d_loop_front_run
	@cd $$(realpath $(1)) && start=$$(date +%s); \
	timeout $$(( $(D_SURVIVOR_WALL) + 60 )) $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(abspath $(D_SURVIVOR_DIR))/times.txt; \
	test $$status -eq $(2) || { grep -v 'at work' run.log | tail -n 12; exit 1; }
	@grep -h -o 'Verdict.*' $(1)/equiv.log
endef

mutant-109-d: d-rtl
	@test -n "$(D_LOOP_FRONT_FILES)" || { echo "mutant-109-d: no loop-front files read from tools/mutants.mk"; exit 1; }
	@mkdir -p $(D_SURVIVOR_DIR)
	@for file in $(D_LOOP_FRONT_FILES); do \
	  cmp $(D_RTL_DIR)/$$file rtl/$$file || { echo "D's $$file differs from rtl/$$file"; exit 1; }; \
	done
	@echo "D's $(D_LOOP_FRONT_FILES) are equal to rtl/"
	$(call d_survivor_copy,$(D_SURVIVOR_DIR)/109,tests/mutants/109.patch)
	$(call d_loop_front_job,$(D_SURVIVOR_DIR)/109/golden_rtl,$(D_RTL_DIR),$(D_SURVIVOR_DIR)/109/rtl)
	$(call d_loop_front_run,$(D_SURVIVOR_DIR)/109/golden_rtl,0)
	$(call d_loop_front_job,$(D_SURVIVOR_DIR)/109/golden_mutant,$(D_SURVIVOR_DIR)/109/rtl,$(D_RTL_DIR))
	$(call d_loop_front_run,$(D_SURVIVOR_DIR)/109/golden_mutant,0)

# MUTANT 92
# A's proof of 94 on D's bank: the bank against its twin from the patched
# copy, each with a stand-in of the 1024x64 macro, in the model checker.
# $(1) folder, $(2) task, $(3) the verdict that passes, PASS or FAIL. A run
# that ends in neither, out of time or broken, fails either way, and a FAIL
# counts only with the assertion that failed.
define d_bank_run
	@sed -e 's|@RTL@|$(1)/rtl|' d/proof/92.sby > $(1)/92.sby
	@start=$$(date +%s); \
	timeout $(D_SURVIVOR_WALL) $(SBY) -f -d $(1)/$(2) $(1)/92.sby $(2) > $(1)/$(2).log 2>&1; \
	verdict=$$(grep -h -o 'DONE ([A-Z]*' $(1)/$(2).log | tail -n 1 | cut -d '(' -f 2); \
	echo "$(1), $(2): $${verdict:-no verdict} after $$(( $$(date +%s) - start )) s" | tee -a $(D_SURVIVOR_DIR)/times.txt; \
	test "$$verdict" = $(3) || { grep -h -e ERROR -e summary -e DONE $(1)/$(2).log | tail -n 6; exit 1; }; \
	test $(3) = PASS || grep -q 'failed assertion' $(1)/$(2).log || { echo "FAIL with no failed assertion"; exit 1; }
	@grep -h 'summary' $(1)/$(2).log
endef

mutant-92-d: d-rtl
	@mkdir -p $(D_SURVIVOR_DIR)
	$(call d_survivor_copy,$(D_SURVIVOR_DIR)/92,d/proof/92.patch)
	$(call d_bank_run,$(D_SURVIVOR_DIR)/92,prove,PASS)
	$(call d_bank_run,$(D_SURVIVOR_DIR)/92,cover,PASS)

# BAD INPUTS
# Each proof must fail on a mutant of the same draw that the bench caught:
# 14 (the select's square_phase stuck at 0) for the loop front and 3 (a
# bank's read_pin stuck at 0, drawn in u_bank_p1_b1 and here the twin) for
# the bank.
mutant-proofs-d-bad: d-rtl
	@mkdir -p $(D_SURVIVOR_DIR)
	$(call d_survivor_copy,$(D_SURVIVOR_DIR)/bad_14,d/mutants/drawn_14_square_phase_stuck_0.patch)
	$(call d_loop_front_job,$(D_SURVIVOR_DIR)/bad_14/golden_rtl,$(D_RTL_DIR),$(D_SURVIVOR_DIR)/bad_14/rtl)
	$(call d_loop_front_run,$(D_SURVIVOR_DIR)/bad_14/golden_rtl,1)
	@grep -h -o '"why":"[^"]*"' $(D_SURVIVOR_DIR)/bad_14/golden_rtl/report.json | head -n 1
	$(call d_survivor_copy,$(D_SURVIVOR_DIR)/bad_3,d/mutants/drawn_3_read_pin_stuck_0.patch)
	$(call d_bank_run,$(D_SURVIVOR_DIR)/bad_3,prove,FAIL)

# SURVIVORS 24 AND 104 IN SIMULATION
# Each is applied by C's patch to a copy of D's RTL, since D's register file
# is C's, and runs the locked bench's runs and the held-request test's
# groups with C's checker, as make mutants-c runs them on C. The held-request
# test first runs on D's RTL and must pass, so that a failure is the
# mutant's. A run that prints no verdict of its test fails the target
# instead of counting as a catch. Only the checker sees 24: the register
# file starts an access again while its acknowledge is high, and the kept
# tag turns each repeated write into one that is not made, so the test's
# own counts pass. The held sweep also finds 104's held write made twice.
# D's register port must be C's, so that the proofs of make mutant-proofs-c,
# which read these files, hold for D as they stand.
D_SURVIVORS_SIMULATED = 24 104
D_REGISTER_PORT_FILES = rht_sync.sv rht_reset_sync.sv rht_regs.sv rht_reg_bridge.sv
D_SURVIVOR_PATCH_24   = eco/c/mutants/drawn_29_start_ignores_ack.patch
D_SURVIVOR_PATCH_104  = eco/c/mutants/kept_valid_stuck_0.patch
D_SURVIVOR_CHECKER    = $(D_SURVIVOR_DIR)/tb/rht_access_checks.sv

$(D_SURVIVOR_CHECKER): tb/rht_access_checks.sv $(C_CHECKER_PATCH)
	@scratch=$(D_SURVIVOR_DIR)/checker.new.$$$$; rm -rf $$scratch; mkdir -p $$scratch/tb $(@D); \
	cp tb/rht_access_checks.sv $$scratch/tb/; \
	patch -s -p1 -d $$scratch --no-backup-if-mismatch < $(C_CHECKER_PATCH) \
	  || { echo "$(C_CHECKER_PATCH) does not apply to tb/rht_access_checks.sv"; rm -rf $$scratch; exit 1; }; \
	mv $$scratch/tb/rht_access_checks.sv $@; \
	rm -rf $$scratch

# $(1) folder, $(2) RTL files. Held-request runs only, each with its verdict
# in $(1)/held.txt as PASS, FAIL or NONE.
define d_survivor_held
	@for group in $(C_HELD_GROUPS); do \
	  for phase in $(C_HELD_PHASES); do \
	    log=$(1)/held.$$group.$$phase.log; \
	    $(SIM) sim $(SIM_OPTIONS) -f $(D_KIT_MODELS) $(2) $(C_HELD_BENCH) $(D_SURVIVOR_CHECKER) \
	      --top held_request_tb +group=$$group +pix_first=$$phase > $$log 2>&1; status=$$?; \
	    if ! grep -q -e '^HELD-REQUEST' -e '^ACCESS CHECKS' $$log; then verdict=NONE; \
	    elif [ $$status -eq 0 ] && grep -q '^HELD-REQUEST PASS' $$log && grep -q '^ACCESS CHECKS PASS' $$log; then verdict=PASS; \
	    else verdict=FAIL; fi; \
	    echo "$$verdict $$group $$phase $$log" >> $(1)/held.txt; \
	  done; \
	done
endef

# $(1) survivor
define d_survivor_sim
	$(call d_survivor_copy,$(D_SURVIVOR_DIR)/$(1),$(D_SURVIVOR_PATCH_$(1)))
	@folder=$(D_SURVIVOR_DIR)/$(1); \
	sources="$(patsubst $(D_RTL_DIR)/%,$(D_SURVIVOR_DIR)/$(1)/rtl/%,$(D_RTL_FILES))"; \
	bench=""; broken=""; \
	for run in $(D_LOCKED_RUNS); do \
	  log=$$folder/bench.$$run.log; \
	  $(SIM) sim $(SIM_OPTIONS) -f $(D_KIT_MODELS) $$sources $(BENCH_FILES) --top regulus_ht_tb \
	    +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(D_BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  if ! grep -q -e '^BENCH PASS' -e '^BENCH FAIL' -e '^ERROR' $$log; then broken="$$broken $$log"; \
	  elif [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then bench="$$bench $$run"; fi; \
	done; \
	echo "$$bench" > $$folder/bench_failed.txt; \
	echo "$$broken" > $$folder/broken.txt
	$(call d_survivor_held,$(D_SURVIVOR_DIR)/$(1),$(patsubst $(D_RTL_DIR)/%,$(D_SURVIVOR_DIR)/$(1)/rtl/%,$(D_RTL_FILES)))
	@folder=$(D_SURVIVOR_DIR)/$(1); \
	bench=$$(cat $$folder/bench_failed.txt); \
	broken="$$(cat $$folder/broken.txt) $$(grep '^NONE' $$folder/held.txt | cut -d ' ' -f 4 | xargs)"; \
	held=$$(grep -c '^FAIL' $$folder/held.txt); \
	groups=$$(grep '^FAIL' $$folder/held.txt | cut -d ' ' -f 2 | uniq | xargs); \
	if [ -n "$$(echo $$broken)" ]; then verdict=broken; elif [ -n "$$(echo $$bench)" ] || [ $$held -gt 0 ]; then verdict=caught; \
	else verdict=survived; fi; \
	echo "$$verdict $(1): bench $$(echo $$bench | wc -w) of $(words $(D_LOCKED_RUNS)), held-request $$held of $$(grep -c . $$folder/held.txt)$${groups:+, held-request groups: $$groups}" \
	  | tee -a $(D_SURVIVOR_DIR)/survivors.txt; \
	first=$$(grep -m 1 '^FAIL' $$folder/held.txt | cut -d ' ' -f 4); \
	test -z "$$first" || echo "  $$(grep -h -m 1 -e '^HELD FAIL' -e 'ACCESS: ' -e '^ERROR' -e 'Assertion' $$first | cut -c1-200)" \
	  | tee -a $(D_SURVIVOR_DIR)/survivors.txt; \
	test -z "$$(echo $$broken)" || echo "  no verdict in: $$broken"

endef

survivors-d: d-rtl c-rtl $(D_SURVIVOR_CHECKER)
	@test -n "$(D_LOCKED_RUNS)" -a -n "$(C_HELD_GROUPS)" -a -n "$(D_RTL_FILES)" \
	  || { echo "survivors-d: no bench runs, held-request groups or RTL files"; exit 1; }
	@test -f "$(C_HELD_BENCH)" || { echo "survivors-d: no held-request test"; exit 1; }
	@for file in $(D_REGISTER_PORT_FILES); do \
	  cmp $(D_RTL_DIR)/$$file $(C_RTL_DIR)/$$file || { echo "D's $$file differs from C's"; exit 1; }; \
	done
	@echo "D's $(D_REGISTER_PORT_FILES) are equal to C's"
	rm -rf $(D_SURVIVOR_DIR)/unchanged $(D_SURVIVOR_DIR)/survivors.txt $(addprefix $(D_SURVIVOR_DIR)/,$(D_SURVIVORS_SIMULATED))
	mkdir -p $(D_SURVIVOR_DIR)/unchanged
	@date +%s > $(D_SURVIVOR_DIR)/start
	$(call d_survivor_held,$(D_SURVIVOR_DIR)/unchanged,$(D_RTL_FILES))
	@passed=$$(grep -c '^PASS' $(D_SURVIVOR_DIR)/unchanged/held.txt); total=$$(grep -c . $(D_SURVIVOR_DIR)/unchanged/held.txt); \
	echo "D's RTL: held-request $$passed of $$total runs passed"; \
	test $$passed -eq $$total || { echo "survivors-d: the held-request test does not pass on D's RTL"; exit 1; }
	$(foreach survivor,$(D_SURVIVORS_SIMULATED),$(call d_survivor_sim,$(survivor)))
	@caught=$$(grep -c '^caught' $(D_SURVIVOR_DIR)/survivors.txt); \
	echo "survivors-d: $$caught of $(words $(D_SURVIVORS_SIMULATED)) caught, in $$(( $$(date +%s) - $$(cat $(D_SURVIVOR_DIR)/start) )) s"; \
	test $$caught -eq $(words $(D_SURVIVORS_SIMULATED)) || { echo "survivors-d: a survivor is neither caught nor proved"; exit 1; }

# TAG ACROSS A PIXEL-RESET ABORT ON D
# make tag-abort-proof-c's proof on D's copies of the register port, which
# must be equal to C's.
D_TAG_ABORT_DIR = $(D_SURVIVOR_DIR)/tag_abort

.PHONY: tag-abort-proof-d

tag-abort-proof-d: d-rtl c-rtl
	@for file in $(D_REGISTER_PORT_FILES); do \
	  cmp $(D_RTL_DIR)/$$file $(C_RTL_DIR)/$$file || { echo "D's $$file differs from C's"; exit 1; }; \
	done
	@echo "D's $(D_REGISTER_PORT_FILES) are equal to C's"
	rm -rf $(D_TAG_ABORT_DIR)
	$(call c_tag_abort_run,$(D_TAG_ABORT_DIR),$(D_RTL_DIR),prove,$(C_TAG_ABORT_HOST),PASS,)
