# MUTANT PROOFS AND THE LOOP CHECKS
# Sign-off's mutant check leaves mutants 14, 94 and 109 as survivors, because
# its own proof gives no answer. Each is applied by its patch in tests/mutants/
# to a copy of rtl/ below MUTANT_DIR and proved against the RTL from reset.
MUTANT_DIR  ?= build/mutants
MUTANT_WALL ?= 600

LOOP_FRONT_RTL = rtl/rht_reset_sync.sv rtl/rht_clock_gate.sv rtl/rht_input_stage.sv rtl/rht_select.sv
LOOP_FRONT     = tests/mutants/rht_loop_front.sv

.PHONY: mutant-proofs mutant-109 mutant-94 mutant-14 select-checks broken-copies

mutant-proofs: mutant-109 mutant-94 mutant-14

# $(1) folder, $(2) patch
define mutant_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	patch -s -d $(1) -p1 < $(2)
endef

# The input stage and the select behind the pixel reset synchronizer, every
# other input free. $(1) folder, $(2) RTL folder of the golden, $(3) RTL folder
# of the candidate. The elaboration leaves x on the unreachable arm of the
# reads of the select's unpacked comparison array, which the checker refuses
# in a candidate, so they are tied to zero there and left free in the golden.
define loop_front_job
	rm -rf $(1)/in
	mkdir -p $(1)/in
	$(SYNTH) ref --top rht_loop_front --lib $(CELL_LIB) --findings $(1)/in/findings.txt \
	  -o $(1)/in/golden.v $(patsubst rtl/%,$(2)/%,$(LOOP_FRONT_RTL)) $(LOOP_FRONT) > $(1)/ref.log 2>&1
	$(YOSYS) -q -l $(1)/elaborate.log -p 'read_liberty -lib $(CELL_LIB); \
	  read_slang $(patsubst rtl/%,$(3)/%,$(LOOP_FRONT_RTL)) $(LOOP_FRONT) --top rht_loop_front; \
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
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(MUTANT_WALL)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equiv.log'" \
	  "trace_vcd: 'trace.vcd'" > $(1)/job.yaml
endef

# Mutant 109 in both directions, so that each side is read once by each reader
mutant-109:
	$(call mutant_copy,$(MUTANT_DIR)/109,tests/mutants/109.patch)
	$(call loop_front_job,$(MUTANT_DIR)/109/golden_rtl,rtl,$(MUTANT_DIR)/109/rtl)
	cd $$(realpath $(MUTANT_DIR)/109/golden_rtl) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { grep -v 'at work' run.log | tail -n 12; exit 1; }
	grep -h -o 'Verdict.*' $(MUTANT_DIR)/109/golden_rtl/equiv.log
	$(call loop_front_job,$(MUTANT_DIR)/109/golden_mutant,$(MUTANT_DIR)/109/rtl,rtl)
	cd $$(realpath $(MUTANT_DIR)/109/golden_mutant) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { grep -v 'at work' run.log | tail -n 12; exit 1; }
	grep -h -o 'Verdict.*' $(MUTANT_DIR)/109/golden_mutant/equiv.log

# Mutant 94 changes the bank's A_MEN only while no SRAM clock edge comes, which
# the equivalence search could not relate, so the model checker proves the
# bank against its changed twin at the edges that the macro samples.
mutant-94:
	$(call mutant_copy,$(MUTANT_DIR)/94,tests/mutants/94.patch)
	sed -e 's|@MUTANT_DIR@|$(MUTANT_DIR)/94|' tests/mutants/94.sby > $(MUTANT_DIR)/94/94.sby
	$(SBY) -f -d $(MUTANT_DIR)/94/prove $(MUTANT_DIR)/94/94.sby prove > $(MUTANT_DIR)/94/prove.log 2>&1 \
	  || { tail -n 12 $(MUTANT_DIR)/94/prove.log; exit 1; }
	grep -h 'summary' $(MUTANT_DIR)/94/prove.log
	$(SBY) -f -d $(MUTANT_DIR)/94/cover $(MUTANT_DIR)/94/94.sby cover > $(MUTANT_DIR)/94/cover.log 2>&1 \
	  || { tail -n 12 $(MUTANT_DIR)/94/cover.log; exit 1; }
	grep -h 'summary' $(MUTANT_DIR)/94/cover.log

# Mutant 14 takes the reset off the line buffer's write count. The model
# checker proves the line buffer against its changed twin behind the pixel
# reset synchronizer, with every input free: the twin's module is the patched
# file renamed. line_buffer_twin takes $(1) folder and $(2) patch, and
# line_buffer_run $(1) folder, $(2) task and $(3) the verdict that passes,
# PASS or FAIL. A run that ends in neither, out of time or broken, fails
# either way, and a FAIL counts only with the assertion that failed.
define line_buffer_twin
	$(call mutant_copy,$(1),$(2))
	@sed -e 's/^module rht_line_buffer (/module rht_line_buffer_unreset (/' $(1)/rtl/rht_line_buffer.sv \
	  > $(1)/rht_line_buffer_unreset.sv
	@grep -q '^module rht_line_buffer_unreset (' $(1)/rht_line_buffer_unreset.sv \
	  || { echo "$(1): no module to rename in the patched line buffer"; exit 1; }
	@sed -e 's|@MUTANT_DIR@|$(1)|' tests/mutants/14.sby > $(1)/14.sby
endef

define line_buffer_run
	@start=$$(date +%s); \
	timeout $(MUTANT_WALL) $(SBY) -f -d $(1)/$(2) $(1)/14.sby $(2) > $(1)/$(2).log 2>&1; \
	verdict=$$(grep -h -o 'DONE ([A-Z]*' $(1)/$(2).log | tail -n 1 | cut -d '(' -f 2); \
	echo "$(1), $(2): $${verdict:-no verdict} after $$(( $$(date +%s) - start )) s"; \
	test "$$verdict" = $(3) || { grep -h -e ERROR -e summary -e DONE $(1)/$(2).log | tail -n 6; exit 1; }; \
	test $(3) = PASS || grep -q 'failed assertion' $(1)/$(2).log || { echo "FAIL with no failed assertion"; exit 1; }
	@grep -h -e 'failed assertion' -e 'reached cover' -e 'returned' $(1)/$(2).log
endef

mutant-14:
	$(call line_buffer_twin,$(MUTANT_DIR)/14,tests/mutants/14.patch)
	$(call line_buffer_run,$(MUTANT_DIR)/14,prove,PASS)
	$(call line_buffer_run,$(MUTANT_DIR)/14,cover,PASS)

# QUIET PERIOD OF THE MOVED CANDIDATE REGISTER
# The bench's runs that keep the loop busy, with the select's checks bound in.
SELECT_CHECK_DIR   ?= build/select_checks
SELECT_CHECK_FILES  = tb/regulus_ht_tb.sv tb/rht_select_checks.sv
SELECT_CHECK_RUNS   = workload stalls:5 stalls:23 pages apply reset_pix

# $(1) folder of the RTL, $(2) log folder, $(3) run as test:seed
define select_check_run
	$(SIM) sim $(SIM_OPTIONS) -f $(KIT_MODELS) $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(SELECT_CHECK_FILES) \
	  --top regulus_ht_tb +test=$(word 1,$(subst :, ,$(3))) +seed=$(or $(word 2,$(subst :, ,$(3))),1) \
	  > $(2)/$(subst :,_,$(3)).log 2>&1
endef

# $(1) run as test:seed
define select_check
	$(call select_check_run,rtl,$(SELECT_CHECK_DIR),$(1)) \
	  && tail -n 1 $(SELECT_CHECK_DIR)/$(subst :,_,$(1)).log | grep -q '^BENCH PASS' \
	  || { grep -h -e 'ERROR' -e 'R2:' $(SELECT_CHECK_DIR)/$(subst :,_,$(1)).log | head -n 5; echo "FAIL $(1)"; exit 1; }
	@echo "PASS $(1)"

endef

select-checks:
	rm -rf $(SELECT_CHECK_DIR)
	mkdir -p $(SELECT_CHECK_DIR)
	$(foreach run,$(SELECT_CHECK_RUNS),$(call select_check,$(run)))

# BROKEN COPIES
# Each of our own checks above must fail on a copy that breaks what it checks.
broken-copies:
	$(call mutant_copy,$(MUTANT_DIR)/stale_pick,tests/mutants/select_stale_pick.patch)
	$(call select_check_run,$(MUTANT_DIR)/stale_pick/rtl,$(MUTANT_DIR)/stale_pick,workload) \
	  && { echo "the select checks passed a stale pick"; exit 1; } || true
	grep -m 1 'R2:' $(MUTANT_DIR)/stale_pick/workload.log
	$(call mutant_copy,$(MUTANT_DIR)/start_in_l3,tests/mutants/loop_start_in_l3.patch)
	$(call select_check_run,$(MUTANT_DIR)/start_in_l3/rtl,$(MUTANT_DIR)/start_in_l3,workload) \
	  && { echo "the select checks passed a pixel starting in L3"; exit 1; } || true
	grep -m 1 'R2: a pixel started' $(MUTANT_DIR)/start_in_l3/workload.log
	$(call loop_front_job,$(MUTANT_DIR)/start_in_l3/golden_rtl,rtl,$(MUTANT_DIR)/start_in_l3/rtl)
	cd $$(realpath $(MUTANT_DIR)/start_in_l3/golden_rtl) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  test $$? -eq 1 || { echo "the loop front job did not find the difference"; exit 1; }
	grep -h -o 'Verdict.*' $(MUTANT_DIR)/start_in_l3/golden_rtl/equiv.log
	$(call mutant_copy,$(MUTANT_DIR)/read_pending,tests/mutants/bank_read_pending.patch)
	sed -e 's|@MUTANT_DIR@|$(MUTANT_DIR)/read_pending|' tests/mutants/94.sby > $(MUTANT_DIR)/read_pending/94.sby
	$(SBY) -f -d $(MUTANT_DIR)/read_pending/prove $(MUTANT_DIR)/read_pending/94.sby prove \
	  > $(MUTANT_DIR)/read_pending/prove.log 2>&1 && { echo "the bank miter passed a changed bank"; exit 1; } || true
	grep -h -e 'returned FAIL' -e 'failed assertion' $(MUTANT_DIR)/read_pending/prove.log
	$(call mutant_copy,$(MUTANT_DIR)/late_abort,tests/mutants/bridge_late_abort.patch)
	$(call bench_sim,$(MUTANT_DIR)/late_abort/reset_race.log,$(patsubst rtl/%,$(MUTANT_DIR)/late_abort/rtl/%,$(RTL_FILES)) \
	  $(BENCH_FILES),+test=reset_race +period_ns=8.695)
	grep -m 1 'reg_ack rose on cfg_clk edge 3' $(MUTANT_DIR)/late_abort/reset_race.log
	$(call bench_sim,$(MUTANT_DIR)/late_abort/short_reset.log,$(patsubst rtl/%,$(MUTANT_DIR)/late_abort/rtl/%,$(RTL_FILES)) \
	  $(BENCH_FILES),+test=short_reset +period_ns=8.695)
	grep -m 1 'ERROR.*short write reset' $(MUTANT_DIR)/late_abort/short_reset.log
	python3 scripts/bench_compare.py $(MUTANT_DIR)/late_abort $(MUTANT_DIR)/late_abort reset_race.log \
	  && { echo "the comparison passed a failing run"; exit 1; } || true
	rm -rf $(MUTANT_DIR)/edge_placement
	mkdir -p $(MUTANT_DIR)/edge_placement
	cp -r tb $(MUTANT_DIR)/edge_placement/tb
	patch -s -d $(MUTANT_DIR)/edge_placement -p1 < tests/mutants/bench_edge_placement.patch
	$(call bench_sim,$(MUTANT_DIR)/edge_placement/short_reset.log,$(RTL_FILES) \
	  $(MUTANT_DIR)/edge_placement/tb/regulus_ht_tb.sv,+test=short_reset +period_ns=7.692)
	grep -m 1 'ERROR.*same time step as a' $(MUTANT_DIR)/edge_placement/short_reset.log
	$(call line_buffer_twin,$(MUTANT_DIR)/14_page_count,tests/mutants/14_page_count.patch)
	$(call line_buffer_run,$(MUTANT_DIR)/14_page_count,prove,FAIL)
