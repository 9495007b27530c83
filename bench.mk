# BENCH IN TWO SIMULATORS
# Every bench run must pass in the project's simulator and in Verilator, as
# sign-off runs it, and print the same lines in both. BENCH_PERIOD=7.692 runs
# pix_clk at the 130 MHz grade's period.
BENCH_DIR  ?= build/bench
BENCH_RUNS := $(shell python3 -c 'import json; print(*[",".join(p.replace("+", "").split()) for p in json.load(open("design.json"))["bench"]["plusargs"]])' 2>/dev/null)
BENCH_COMMA := ,
BENCH_PERIOD ?= 8.695
BENCH_ARGS   = +$(subst $(BENCH_COMMA), +,$(1)) +period_ns=$(BENCH_PERIOD)

VERILATOR ?= verilator
VERILATOR_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
                    -j 4 --top-module regulus_ht_tb -o bench
SRAM_MODELS = $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
MODEL_LIB   = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BENCH_FILES = tb/regulus_ht_tb.sv

.PHONY: bench-sims race-repro

# Cell models without UDPs
$(BENCH_DIR)/cells.v: scripts/liberty_models.py
	@mkdir -p $(BENCH_DIR)
	python3 scripts/liberty_models.py $(MODEL_LIB) $@

bench-sims: $(BENCH_DIR)/cells.v
	rm -rf $(BENCH_DIR)/verilator $(BENCH_DIR)/simulator
	mkdir -p $(BENCH_DIR)/verilator $(BENCH_DIR)/simulator
	$(VERILATOR) $(VERILATOR_OPTIONS) --Mdir $(BENCH_DIR)/verilator/obj $(BENCH_DIR)/cells.v $(SRAM_MODELS) \
	  $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/verilator/build.log; exit 1; }
	$(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/verilator/obj/bench $(call BENCH_ARGS,$(run)) \
	  > $(BENCH_DIR)/verilator/$(run).log 2>&1 || true;)
	$(foreach run,$(BENCH_RUNS),$(call bench_sim,$(BENCH_DIR)/simulator/$(run).log,$(RTL_FILES) $(BENCH_FILES),$(call BENCH_ARGS,$(run))))
	python3 scripts/bench_compare.py $(BENCH_DIR)/verilator $(BENCH_DIR)/simulator $(addsuffix .log,$(BENCH_RUNS))

# THE RESET RACE ALONE
# Iteration 100 of reset_race, at the phase that the whole run gave it at a
# precision of 1 ns, in both simulators, on the RTL and on A's final netlist,
# at the bench's own precision and at 1 ns everywhere. Each log's probe lines
# are tabulated around the reset, and each run leaves a VCD.
RACE_DIR     ?= build/race
RACE_NETLIST ?= $(RESULTS_DIR)/6_final.v
RACE_ARGS     = +test=reset_race +race_only=100 +race_phase_ps=3305 +period_ns=8.695 +wave_to_ns=100000
RACE_PROBE    = tests/reset_race/race_probe.sv
RACE_CASES    = rtl_ps rtl_ns gates_ps gates_ns
RACE_SOURCES_rtl   = $(RTL_FILES)
RACE_SOURCES_gates = $(RACE_NETLIST)
RACE_VL_rtl        =
RACE_VL_gates      = -DGATES
RACE_VL_ps         =
RACE_VL_ns         = --timescale-override 1ns/1ns
RACE_SIM_rtl       =
RACE_SIM_gates     = $(BENCH_NETLIST_OPTIONS)
RACE_SIM_ps        =
RACE_SIM_ns        = $(BENCH_NS_OPTIONS)
race_part = $(word $(2),$(subst _, ,$(1)))

race-repro: $(BENCH_DIR)/cells.v
	rm -rf $(RACE_DIR)
	mkdir -p $(RACE_DIR)
	$(foreach case,$(RACE_CASES),$(VERILATOR) $(VERILATOR_OPTIONS) --trace \
	  $(RACE_VL_$(call race_part,$(case),1)) $(RACE_VL_$(call race_part,$(case),2)) \
	  --Mdir $(RACE_DIR)/verilator_$(case) $(BENCH_DIR)/cells.v $(SRAM_MODELS) \
	  $(RACE_SOURCES_$(call race_part,$(case),1)) $(BENCH_FILES) $(RACE_PROBE) > $(RACE_DIR)/verilator_$(case).build.log 2>&1 \
	  || { tail -n 20 $(RACE_DIR)/verilator_$(case).build.log; exit 1; }; \
	  $(RACE_DIR)/verilator_$(case)/bench $(RACE_ARGS) +wave_vcd=$(RACE_DIR)/verilator_$(case).vcd \
	  > $(RACE_DIR)/verilator_$(case).log 2>&1 || true;)
	$(foreach case,$(RACE_CASES),$(call bench_sim,$(RACE_DIR)/simulator_$(case).log,$(RACE_SOURCES_$(call race_part,$(case),1)) \
	  $(BENCH_FILES) $(RACE_PROBE),$(RACE_ARGS) +wave_vcd=$(RACE_DIR)/simulator_$(case).vcd,$(RACE_SIM_$(call race_part,$(case),1)) \
	  $(RACE_SIM_$(call race_part,$(case),2))))
	@for log in $(foreach case,$(RACE_CASES),$(RACE_DIR)/simulator_$(case) $(RACE_DIR)/verilator_$(case)); do \
	  python3 tests/reset_race/wave_table.py $$log.log > $$log.txt || exit 1; \
	  echo "$$log: $$(grep -h -e '^ERROR' -e '^race 100' -e '^BENCH' $$log.log | tr '\n' ' ')"; \
	done
