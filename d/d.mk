# DERIVATIVE D
# D's RTL is C's patched RTL with d/rtl.patch applied on top, in a copy
# that design_d.json lists.  Included by the Makefile after eco/c/c.mk.
D_DESIGN     = design_d.json
D_RTL_DIR    = build/rtl_d
D_RTL_PATCH  = d/rtl.patch
D_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(D_DESIGN)"))["files"])' 2>/dev/null)
D_RTL_SUM    = $(D_RTL_DIR).sum
D_SYNTH_DIR  = build/synth_d
D_SRAM       = RM_IHPSG13_1P_1024x64_c2_bm_bist
D_KIT_MODELS = d/kit_models.f

.PHONY: d-rtl synth-d

d-rtl: $(D_RTL_SUM)

# PATCHED RTL
# Both patches are applied in a scratch folder of the process's own, and
# only files whose content changed are written, so that a fresh checkout
# reruns nothing downstream.
$(D_RTL_SUM): FORCE
	@scratch=$(D_RTL_DIR).new.$$$$; rm -rf $$scratch; mkdir -p $$scratch $(D_RTL_DIR); \
	cp rtl/*.sv $$scratch/; \
	patch -s -p2 -d $$scratch --no-backup-if-mismatch < $(C_RTL_PATCH) \
	  || { echo "$(C_RTL_PATCH) does not apply to rtl/"; rm -rf $$scratch; exit 1; }; \
	patch -s -p2 -d $$scratch --no-backup-if-mismatch < $(D_RTL_PATCH) \
	  || { echo "$(D_RTL_PATCH) does not apply to C's RTL"; rm -rf $$scratch; exit 1; }; \
	for file in $$scratch/*.sv; do \
	  cmp -s $$file $(D_RTL_DIR)/$$(basename $$file) || cp $$file $(D_RTL_DIR)/; \
	done; \
	rm -rf $$scratch
	$(call update_sum,md5sum $(C_RTL_PATCH) $(D_RTL_PATCH) $(D_RTL_FILES))

$(D_RTL_FILES): $(D_RTL_SUM) ;

# SYNTHESIS
synth-d: $(D_RTL_SUM)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(D_SYNTH_DIR) RTL_FILES="$(D_RTL_FILES)" \
	  SYNTH_SDC=constraints/regulus_ht_d_func.sdc SYNTH_SRAM=$(D_SRAM)

ifneq ($(SYNTH_DIR),$(D_SYNTH_DIR))
$(D_SYNTH_DIR)/regulus_ht.v: synth-d ;
endif

# LAYOUT
# Each target NAME-d runs make's NAME with D's settings, once D's RTL is there.
D_FLOW = $(MAKE) --no-print-directory FLOW_CONFIG=flow/config_d.mk

%-d: d-rtl
	@$(D_FLOW) $*
