# SETTINGS
SIM_THREADS ?= 4
SIM_OPTIONS  = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
KIT_MODELS  ?= tb/kit_models.f

# SCAN SHIFT
# The netlist runs from unknown states with the kit's cell models and no
# specify blocks.  The models give Q no delay, and unlike Icarus the
# simulator still keeps a bit from racing through two flops whose clocks
# pass buffers of different depth.
scan-sim:
	$(SIM) sim $(SIM_OPTIONS) -nospecify -f $(KIT_MODELS) $(SCAN_NETLIST) $(SCAN_DIR)/scan_tb.sv \
	  --top $(DESIGN_NAME)_scan_tb > $(SCAN_DIR)/sim.log 2>&1 \
	  || { grep -v warning: $(SCAN_DIR)/sim.log | tail -n 20; exit 1; }
	@grep -h '^SCAN' $(SCAN_DIR)/sim.log

# UNKNOWN OUTPUTS AFTER RESET
xcheck:
	$(SIM) sim $(SIM_OPTIONS) -f $(KIT_MODELS) $(XCHECK_FILES) $(XCHECK_DIR)/xcheck_tb.sv \
	  --top $(DESIGN_NAME)_xcheck_tb > $(XCHECK_DIR)/sim.log 2>&1 \
	  || { grep -v warning: $(XCHECK_DIR)/sim.log | tail -n 20; exit 1; }
	@grep -h -e '^XCHECK' -e '^note:' $(XCHECK_DIR)/sim.log

# BENCH RUNS
# $(1) log, $(2) sources after the kit's models, $(3) plusargs, $(4) more options
define bench_sim
	$(SIM) sim $(SIM_OPTIONS) $(4) -f $(KIT_MODELS) $(2) --top regulus_ht_tb $(3) > $(1) 2>&1 || true

endef

# A netlist runs without the cells' timing, and a bench with no precision of
# its own once took the simulator's default of a whole nanosecond.
BENCH_NETLIST_OPTIONS = -nospecify +define+GATES
BENCH_NS_OPTIONS      = --timescale-override 1ns/1ns
