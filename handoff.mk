# HAND-OFF VIEWS
# Revision A's views come from the flow's final layout.  Revision B's come
# from the ECO's layout with B's constraints: make handoff REV=b, or
# make handoff-b.  Revision C's come from C's ECO with C's: make handoff-c.
# D's come from D's layout with D's settings: make handoff-d.
REV ?= a
ifeq ($(REV),c)
HANDOFF           ?= build/handoff_c
HANDOFF_LAYOUT    ?= build/flow_c
HANDOFF_SDC       ?= constraints/regulus_ht_c_func.sdc
HANDOFF_SHIFT_SDC ?= constraints/regulus_ht_c_shift.sdc
else ifeq ($(REV),b)
HANDOFF           ?= build/handoff_b
HANDOFF_LAYOUT    ?= build/flow_b
HANDOFF_SDC       ?= constraints/regulus_ht_b_func.sdc
HANDOFF_SHIFT_SDC ?= constraints/regulus_ht_b_shift.sdc
else
HANDOFF           ?= build/handoff
HANDOFF_LAYOUT    ?= $(RESULTS_DIR)
HANDOFF_SDC       ?= $(SDC_FILE)
HANDOFF_SHIFT_SDC ?= $(SHIFT_SDC_FILE)
endif
HANDOFF_LOGS = $(HANDOFF)/logs

# B's constraints source A's, and C's source B's, so the views follow all.
HANDOFF_SDC_FILES = $(sort $(HANDOFF_SDC) $(HANDOFF_SHIFT_SDC) $(SDC_FILE) $(SHIFT_SDC_FILE) \
                      $(if $(filter c,$(REV)),constraints/regulus_ht_b_func.sdc constraints/regulus_ht_b_shift.sdc))

# Extraction runs in OpenROAD, as in sign-off, whose parasitics it then
# matches byte for byte.
VIEW_EXTRACTOR ?= openroad -no_init -no_splash -exit

# CORNERS
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

TYP_LIB_FILES ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# Libraries and extraction corner of each view.  The slow corner takes the
# highest capacitance of RC_CORNER_SCALES, the fast one the lowest and the
# typical one the nominal rules.
VIEW_LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
VIEW_LIBS_typ_1p20V_25C   = $(TYP_LIB_FILES)
VIEW_LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)
VIEW_CORNER_RC = slow_1p08V_125C rc_max typ_1p20V_25C nominal fast_1p32V_m40C rc_min
VIEW_LIB_LIST  = $(foreach corner,$(VIEW_CORNERS),$(corner) {$(VIEW_LIBS_$(corner))})

# Constraints of each mode
VIEW_SDC_func  = $(HANDOFF_SDC)
VIEW_SDC_shift = $(HANDOFF_SHIFT_SDC)

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .lef .v _func.sdc _shift.sdc) \
                $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib) \
                $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).spef)
BLOCK_TIMING  = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_LOGS)/7_block_func_$(corner).log \
                                                 $(HANDOFF_LOGS)/7_block_shift_$(corner).log)

.PHONY: handoff handoff-b handoff-c

handoff: $(HANDOFF)/check_views.log

handoff-b:
	@$(MAKE) --no-print-directory handoff REV=b

handoff-c:
	@$(MAKE) --no-print-directory handoff REV=c

# $(1) script, $(2) log, $(3) environment of the session, $(4) tool if not the layout tool
define run_handoff
	@mkdir -p $(HANDOFF_LOGS)
	@echo "Hand-off $(notdir $(2))"
	@$(3) RESULTS_DIR=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF) VIEW_LOGS=$(HANDOFF_LOGS) \
	  $(or $(4),$(PNR)) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	  || { tail -n 25 $(HANDOFF_LOGS)/$(2).log; echo "Log in $(HANDOFF_LOGS)/$(2).log"; exit 1; }
endef

# ABSTRACT AND NETLIST
$(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).v &: \
  flow/7_handoff.tcl flow/common.tcl $(HANDOFF_LAYOUT)/6_final.odb
	$(call run_handoff,flow/7_handoff.tcl,7_handoff)

# PARASITICS
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).spef) &: \
  flow/7_parasitics.tcl flow/common.tcl $(HANDOFF_LAYOUT)/6_final.def
	$(call run_handoff,flow/7_parasitics.tcl,7_parasitics,VIEW_CORNER_RC="$(VIEW_CORNER_RC)",$(VIEW_EXTRACTOR))
	@grep -h 'parasitics:' $(HANDOFF_LOGS)/7_parasitics.log

# CONSTRAINTS
# One file for each mode, with the reference pins of the port delays found
# on the views' parasitics.
$(HANDOFF)/$(DESIGN_NAME)_%.sdc: flow/7_constraints.tcl flow/common.tcl $(HANDOFF_SDC_FILES) \
  $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF)/$(DESIGN_NAME)_slow_1p08V_125C.spef \
  $(HANDOFF)/$(DESIGN_NAME)_fast_1p32V_m40C.spef
	$(call run_handoff,flow/7_constraints.tcl,7_constraints_$*,\
	  VIEW_MODE=$* SDC_FILE=$(VIEW_SDC_$*) \
	  VIEW_SPEF_SLOW=$(HANDOFF)/$(DESIGN_NAME)_slow_1p08V_125C.spef \
	  VIEW_SPEF_FAST=$(HANDOFF)/$(DESIGN_NAME)_fast_1p32V_m40C.spef)
	@grep -h "^$* constraints" $(HANDOFF_LOGS)/7_constraints_$*.log

# TIMING VIEWS
# One session a corner, each with that corner's libraries and parasitics.
$(HANDOFF)/$(DESIGN_NAME)_%.lib: flow/7_timing_view.tcl flow/common.tcl $(HANDOFF_SDC_FILES) \
  $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF)/$(DESIGN_NAME)_%.spef
	$(call run_handoff,flow/7_timing_view.tcl,7_timing_view_$*,\
	  VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIBS_$*)" VIEW_SPEF=$(HANDOFF)/$(DESIGN_NAME)_$*.spef \
	  SDC_FILE=$(HANDOFF_SDC))
	@grep -h "^$* " $(HANDOFF_LOGS)/7_timing_view_$*.log

# THE BLOCK ITSELF
# Each mode at each corner, for the port figures and for the arcs that the
# checks compare with the timing views.
define block_timing
$(HANDOFF_LOGS)/7_block_$(1)_%.log: flow/7_block_timing.tcl flow/common.tcl $(HANDOFF_SDC_FILES) \
  $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF)/$(DESIGN_NAME)_%.spef
	$$(call run_handoff,flow/7_block_timing.tcl,7_block_$(1)_$$*,\
	  VIEW_CORNER=$$* VIEW_MODE=$(1) VIEW_LIB_FILES="$$(VIEW_LIBS_$$*)" \
	  VIEW_SPEF=$(HANDOFF)/$(DESIGN_NAME)_$$*.spef SDC_FILE=$$(VIEW_SDC_$(1)))
	@grep -h "^Block " $$@
endef
$(foreach mode,func shift,$(eval $(call block_timing,$(mode))))

# LAYOUT
$(HANDOFF)/$(DESIGN_NAME).gds: $(HANDOFF_LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# CHECKS
$(HANDOFF)/check_views.log: flow/7_check_views.tcl $(HANDOFF_VIEWS) $(BLOCK_TIMING)
	@echo "Hand-off checks"
	@HANDOFF_DIR=$(HANDOFF) VIEW_LOGS=$(HANDOFF_LOGS) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  VIEW_LIB_LIST="$(VIEW_LIB_LIST)" $(PNR) flow/7_check_views.tcl > $@.new 2>&1 \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -e '^Outline' -e '^Pins' -e '^Supply' -e '^Clock' -e '^Arc' -e '^Hand-off' $@
