# REVISION C
# checks-c runs our own checks on C's final layout, against B's, whose routed
# database the ECO starts from. Every check runs even when one fails.
# Included by the Makefile after eco/c/c.mk.
C_LAYOUT      ?= $(C_RESULTS)/6_final
C_REFERENCE   ?= $(ECO_RESULTS)/6_final
C_CHECKS_DIR  ?= build/checks_c
C_SIGNOFF_TOML = signoff/$(DESIGN_NAME)_c.toml

.PHONY: checks-c scan-chains-c scan-sim-c xcheck-c hold-share-c floorplan-compare-c clock-report-c power-check-c

checks-c:
	@test -s $(C_LAYOUT).def && test -s $(C_LAYOUT).v || { echo "No layout of C at $(C_LAYOUT)"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k scan-sim-c xcheck-c hold-share-c floorplan-compare-c clock-report-c \
	  power-check-c; status=$$?; \
	echo "checks-c took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# SCAN CHAINS
# The ECO stitches seven registers into chain 0, so the lengths come from
# tracing C's final netlist, not from A's stitching log. The trace also
# holds each chain to one clock change at most, at its lockup latch, and
# lists where the new registers sit against B's chains.
C_SCAN_DIR = $(C_CHECKS_DIR)/scan

scan-chains-c:
	@mkdir -p $(C_SCAN_DIR)
	$(PYTHON) scripts/scan_chains_c.py $(C_LAYOUT).v --liberty $(SLOW_LIB_FILES) --reference $(C_REFERENCE).v \
	  --chains $(SCAN_CHAINS) --lockup-cell $(SCAN_LOCKUP_CELL) --not-last '$(SCAN_NOT_LAST)' \
	  --report $(C_SCAN_DIR)/chains.log

scan-sim-c: scan-chains-c
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(C_LAYOUT).v SCAN_REPORT=$(C_SCAN_DIR)/chains.log \
	  SCAN_DIR=$(C_SCAN_DIR) CHECK_DESIGN=$(C_DESIGN)

# UNKNOWN OUTPUTS AFTER RESET
# C's final netlist and its patched RTL, each with the clocks running through
# the power-up reset and with both clocks held low until the reset ends.
# The benches are written here, so the simulator's run is called with its
# own bench target marked as made.
C_XCHECK_DIR = $(C_CHECKS_DIR)/xcheck

xcheck-c: c-rtl
	@status=0; \
	for source in netlist rtl; do \
	  if [ $$source = netlist ]; then files="$(C_LAYOUT).v"; else files="$(C_RTL_FILES)"; fi; \
	  for clocks in running stopped; do \
	    dir=$(C_XCHECK_DIR)/$$source-$$clocks; \
	    mkdir -p $$dir; \
	    echo "Four-state run of the $$source, clocks $$clocks during the power-up reset"; \
	    $(PYTHON) scripts/xcheck_bench.py --design $(C_DESIGN) $$([ $$clocks = stopped ] && echo --clocks-stopped) \
	      --output $$dir/xcheck_tb.sv $$files || { status=1; continue; }; \
	    $(MAKE) --no-print-directory -s xcheck -o xcheck-bench XCHECK_DIR=$$dir XCHECK_FILES="$$files" || status=1; \
	  done; \
	done; \
	exit $$status

# HOLD-BUFFER SHARE
hold-share-c:
	$(PYTHON) scripts/hold_share.py $(C_LAYOUT).def

# FLOORPLAN AGAINST B
# C must fit B's slot, so its outline, rows and tracks, macros, pins and
# their order, and the grid on Metal5 and TopMetal1 with the supply pins
# must be B's.
floorplan-compare-c:
	$(PYTHON) scripts/floorplan_compare.py $(C_REFERENCE).def $(C_LAYOUT).def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --names B C

# CLOCK TREES AGAINST B
# Both layouts are timed on the extraction that the ECO's corner check
# writes beside each, which is sign-off's, each under its own constraints.
# C fails where a register skew exceeds the tree's bound, where a sink of
# B is lost, or where a new register sits at a depth of the tree that no
# register of B has.
C_CLOCK_DIR       = $(C_CHECKS_DIR)/clocks
C_CLOCK_SPEF      = $(filter %slow_1p08V_125C.spef,$(C_CHECK_SPEF)) $(filter %fast_1p32V_m40C.spef,$(C_CHECK_SPEF))
C_REFERENCE_SPEF  = $(filter %slow_1p08V_125C.spef,$(ECO_CHECK_SPEF)) $(filter %fast_1p32V_m40C.spef,$(ECO_CHECK_SPEF))

clock-report-c:
	@rm -rf $(C_CLOCK_DIR)
	@mkdir -p $(C_CLOCK_DIR)
	@status=0; \
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DEF=$(C_REFERENCE).def CLOCK_REPORT_SDC=$(ECO_SDC_FILE) \
	  CLOCK_PARASITICS="$(C_REFERENCE_SPEF)" CLOCK_REPORT_DIR=$(C_CLOCK_DIR)/b > $(C_CLOCK_DIR)/b.txt 2>&1 || status=1; \
	echo "B: $$(grep -h -e '^PASS' -e '^FAIL' -e '^Error' $(C_CLOCK_DIR)/b.txt | head -n 4)"; \
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DEF=$(C_LAYOUT).def CLOCK_REPORT_SDC=$(C_SDC_FILE) \
	  CLOCK_PARASITICS="$(C_CLOCK_SPEF)" CLOCK_REPORT_DIR=$(C_CLOCK_DIR)/c > $(C_CLOCK_DIR)/c.txt 2>&1 || status=1; \
	echo "C: $$(grep -h -e '^PASS' -e '^FAIL' -e '^Error' $(C_CLOCK_DIR)/c.txt | head -n 4)"; \
	$(PYTHON) scripts/clock_compare_c.py --reference $(C_CLOCK_DIR)/b --layout $(C_CLOCK_DIR)/c \
	  --bound $(CLOCK_SKEW_BOUND) || status=1; \
	exit $$status

# POWER SOURCES
power-check-c:
	$(PYTHON) scripts/power_sources.py $(C_LAYOUT).def $(C_SIGNOFF_TOML) --check
