# REVISION C
# C is B's routed database with the register bridge's patch made at its
# nets.  Its RTL is the released RTL with eco/c/rtl.patch applied to a copy,
# which design_c.json lists.  Included by the Makefile after eco/eco.mk.
C_DESIGN     = design_c.json
C_RTL_DIR    = build/rtl_c
C_RTL_PATCH  = eco/c/rtl.patch
C_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(C_DESIGN)"))["files"])' 2>/dev/null)
C_RTL_SUM    = $(C_RTL_DIR).sum
C_SYNTH_DIR  = build/synth_c

.PHONY: c-rtl synth-c

c-rtl: $(C_RTL_SUM)

# PATCHED RTL
# The copy is patched in a scratch folder and only files whose content
# changed are written, so that a fresh checkout reruns nothing downstream.
$(C_RTL_SUM): FORCE
	@rm -rf $(C_RTL_DIR).new
	@mkdir -p $(C_RTL_DIR).new $(C_RTL_DIR)
	@cp rtl/*.sv $(C_RTL_DIR).new/
	@patch -s -p2 -d $(C_RTL_DIR).new --no-backup-if-mismatch < $(C_RTL_PATCH) \
	  || { echo "$(C_RTL_PATCH) does not apply to rtl/"; exit 1; }
	@for file in $(C_RTL_DIR).new/*.sv; do \
	  cmp -s $$file $(C_RTL_DIR)/$$(basename $$file) || cp $$file $(C_RTL_DIR)/; \
	done
	@rm -rf $(C_RTL_DIR).new
	$(call update_sum,md5sum $(C_RTL_PATCH) $(C_RTL_FILES))

$(C_RTL_FILES): $(C_RTL_SUM) ;

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence and the proof of C's netlist compare with it.
synth-c: $(C_RTL_SUM)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(C_SYNTH_DIR) RTL_FILES="$(C_RTL_FILES)" \
	  SYNTH_SDC=constraints/regulus_ht_c_func.sdc

ifneq ($(SYNTH_DIR),$(C_SYNTH_DIR))
$(C_SYNTH_DIR)/regulus_ht.v: synth-c ;
endif
