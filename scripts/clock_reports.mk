# CLOCK TREES
# Insertion delay and skew of each clock and sink group, in one timing
# session for each corner.  Parasitics are two SPEF files of the same
# layout, slow then fast (by default those of a whole sign-off run), or
# "placement" for the estimates of a layout that is not routed yet.  The
# report fails where the skew of CLOCK_BOUND_CLOCK over its registers, or
# on the loop's paths, exceeds CLOCK_SKEW_BOUND at either corner, and, where
# the layout sets SRAM_CLOCK_LEAD, where an SRAM clock pin leads the mean of
# its capture registers by less than that at the slow corner.
CLOCK_REPORT_DEF     ?= $(CHECK_LAYOUT).def
CLOCK_REPORT_SDC     ?= $(SDC_FILE)
CLOCK_SPEF_DIR       ?= build/signoff/$(DESIGN_NAME)/parasitics
CLOCK_PARASITICS     ?= $(firstword $(wildcard $(CLOCK_SPEF_DIR)/*slow*.spef)) \
                        $(firstword $(wildcard $(CLOCK_SPEF_DIR)/*fast*.spef))
CLOCK_BOUND_CLOCK    ?= pix_clk
CLOCK_SKEW_BOUND     ?= $(CTS_MAX_SKEW)
CLOCK_LOOP_REGISTERS ?= g_unit*.u_distance_unit.* u_select.winner*
CLOCK_LOOP_PIN       ?= D
CLOCK_REPORT_DIR     ?= $(CHECKS_DIR)/clocks

.PHONY: clock-report

clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@set -- $(strip $(CLOCK_PARASITICS)); \
	if [ "$$1" = placement ]; then set -- placement placement; fi; \
	if [ $$# -ne 2 ]; then echo "CLOCK_PARASITICS names $$# files, not one SPEF for slow and one for fast"; exit 1; fi; \
	for corner in slow fast; do \
	  echo "Timing $(CLOCK_REPORT_DEF) at $$corner with $$1"; \
	  CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DEF=$(CLOCK_REPORT_DEF) CLOCK_REPORT_SDC=$(CLOCK_REPORT_SDC) \
	  CLOCK_REPORT_PARASITICS=$$1 CLOCK_REPORT_OUTPUT=$(CLOCK_REPORT_DIR)/$$corner \
	  CLOCK_REPORT_LOOP='$(CLOCK_LOOP_REGISTERS)' CLOCK_REPORT_LOOP_PIN=$(CLOCK_LOOP_PIN) \
	  CLOCK_REPORT_THREADS=$(CHECK_THREADS) \
	    $(PNR) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$$corner.log 2>&1 \
	    || { tail -n 25 $(CLOCK_REPORT_DIR)/$$corner.log; exit 1; }; \
	  shift; \
	done
	$(PYTHON) scripts/clock_report.py --clock $(CLOCK_BOUND_CLOCK) --bound $(CLOCK_SKEW_BOUND) \
	  $(if $(strip $(SRAM_CLOCK_LEAD)),--sram-lead $(SRAM_CLOCK_LEAD)) $(CLOCK_REPORT_DIR)/slow $(CLOCK_REPORT_DIR)/fast
