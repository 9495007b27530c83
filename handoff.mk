# HAND-OFF VIEWS
HANDOFF       ?= build/handoff
HANDOFF_LOGS   = $(HANDOFF)/logs
VIEW_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# Libraries and parasitics of each view.  The final stage extracts the slow
# corner at its highest capacitance, the fast one at its lowest and the
# typical one at the nominal rules.
VIEW_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
VIEW_LIBS_typ_1p20V_25C   = $(TYP_LIB_FILES)
VIEW_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)
VIEW_SPEF_slow_1p08V_125C = $(RESULTS_DIR)/6_final_rc_max.spef
VIEW_SPEF_typ_1p20V_25C   = $(RESULTS_DIR)/6_final.spef
VIEW_SPEF_fast_1p32V_m40C = $(RESULTS_DIR)/6_final_rc_min.spef

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .lef .v .sdc) \
                $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib) \
                $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).spef)

.PHONY: handoff

handoff: $(HANDOFF)/check_views.log

# $(1) script, $(2) log, $(3) environment of the session
define run_handoff
	@mkdir -p $(HANDOFF_LOGS)
	@echo "Hand-off $(notdir $(2))"
	@$(3) HANDOFF_DIR=$(HANDOFF) VIEW_LOGS=$(HANDOFF_LOGS) $(PNR) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	  || { tail -n 25 $(HANDOFF_LOGS)/$(2).log; echo "Log in $(HANDOFF_LOGS)/$(2).log"; exit 1; }
endef

$(RESULTS_DIR)/6_final.spef $(RESULTS_DIR)/6_final_rc_max.spef $(RESULTS_DIR)/6_final_rc_min.spef: \
  $(RESULTS_DIR)/6_final.odb ;

# ABSTRACT, NETLIST AND CONSTRAINTS
$(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF)/$(DESIGN_NAME).sdc &: \
  flow/7_handoff.tcl flow/common.tcl $(SDC_FILE) $(RESULTS_DIR)/6_final.odb
	$(call run_handoff,flow/7_handoff.tcl,7_handoff)

# TIMING VIEWS
# One session a corner, each with that corner's libraries and parasitics.
$(HANDOFF)/$(DESIGN_NAME)_%.lib: flow/7_timing_view.tcl flow/common.tcl $(SDC_FILE) $(RESULTS_DIR)/6_final.odb
	$(call run_handoff,flow/7_timing_view.tcl,7_timing_view_$*,\
	  VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIBS_$*)" VIEW_SPEF=$(VIEW_SPEF_$*))
	@grep -h "^$* " $(HANDOFF_LOGS)/7_timing_view_$*.log

# LAYOUT AND PARASITICS
$(HANDOFF)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN_NAME)_%.spef: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(VIEW_SPEF_$*) $@

# CHECKS
$(HANDOFF)/check_views.log: flow/7_check_views.tcl $(HANDOFF_VIEWS)
	@echo "Hand-off checks"
	@HANDOFF_DIR=$(HANDOFF) VIEW_LOGS=$(HANDOFF_LOGS) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $(PNR) flow/7_check_views.tcl > $@.new 2>&1 \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -e '^Outline' -e '^Pins' -e '^Supply' -e '^Clock' -e '^Hand-off' $@
