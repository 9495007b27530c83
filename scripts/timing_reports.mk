# PATH GROUPS
# Setup at the slow corner and hold at the fast one, by path group, from one
# timing session for each mode and corner of the routed database, with the
# parasitics of a sign-off run on the same layout.  The overall figures are
# compared with a sign-off report where one is named.
PATH_GROUPS_DB        ?= $(RESULTS_DIR)/6_final.odb
PATH_GROUPS_SIGNOFF   ?= build/signoff/$(DESIGN_NAME)
PATH_GROUPS_SPEF_DIR  ?= $(PATH_GROUPS_SIGNOFF)/parasitics
PATH_GROUPS_REFERENCE ?= $(PATH_GROUPS_SIGNOFF)/report.json
PATH_GROUPS_TABLE     ?= scripts/path_groups.tsv
PATH_GROUPS_DIR       ?= $(CHECKS_DIR)/path_groups

PATH_GROUPS_SDC_func  = $(SDC_FILE)
PATH_GROUPS_SDC_shift = $(SHIFT_SDC_FILE)
PATH_GROUPS_LIBS_slow = $(SLOW_LIB_FILES)
PATH_GROUPS_LIBS_fast = $(FAST_LIB_FILES)
PATH_GROUPS_SPEF_slow = $(PATH_GROUPS_SPEF_DIR)/slow_1p08V_125C.spef
PATH_GROUPS_SPEF_fast = $(PATH_GROUPS_SPEF_DIR)/fast_1p32V_m40C.spef

PATH_GROUPS_SESSIONS = $(foreach mode,func shift,$(foreach corner,slow fast,$(PATH_GROUPS_DIR)/$(mode)_$(corner).tsv))

.PHONY: path-groups

path-groups: $(PATH_GROUPS_SESSIONS)
	$(PYTHON) scripts/path_groups.py --table $(PATH_GROUPS_TABLE) --output $(PATH_GROUPS_DIR)/path_groups.rst \
	  $(if $(PATH_GROUPS_REFERENCE),--reference $(PATH_GROUPS_REFERENCE)) $(PATH_GROUPS_SESSIONS)

# One session for each mode and corner, named MODE_CORNER
$(PATH_GROUPS_DIR)/%.tsv: $(PATH_GROUPS_TABLE) scripts/path_groups.tcl FORCE
	@mkdir -p $(@D)
	@echo "Timing $(PATH_GROUPS_DB), $(subst _, mode at the ,$*) corner"
	@PATH_GROUPS_MODE=$(firstword $(subst _, ,$*)) PATH_GROUPS_CORNER=$(lastword $(subst _, ,$*)) \
	PATH_GROUPS_SDC=$(PATH_GROUPS_SDC_$(firstword $(subst _, ,$*))) \
	PATH_GROUPS_LIBS="$(PATH_GROUPS_LIBS_$(lastword $(subst _, ,$*)))" \
	PATH_GROUPS_SPEF=$(PATH_GROUPS_SPEF_$(lastword $(subst _, ,$*))) \
	PATH_GROUPS_DB=$(PATH_GROUPS_DB) PATH_GROUPS_TABLE=$(PATH_GROUPS_TABLE) PATH_GROUPS_OUTPUT=$(basename $@) \
	  $(PNR) scripts/path_groups.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 20 $(basename $@).log; exit 1; }
