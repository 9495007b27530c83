# REVISION D1
# D1's RTL is D's RTL with d1/rtl.patch applied on top, in a copy that
# design_d1.json lists.  Included by the Makefile after d/d.mk.
D1_DESIGN     = design_d1.json
D1_RTL_DIR    = build/rtl_d1
D1_RTL_PATCH  = d1/rtl.patch
D1_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(D1_DESIGN)"))["files"])' 2>/dev/null)
D1_RTL_SUM    = $(D1_RTL_DIR).sum

.PHONY: d1-rtl

d1-rtl: $(D1_RTL_SUM)

# PATCHED RTL
# Only files whose content changed are written, as for D.
$(D1_RTL_SUM): $(D_RTL_SUM) FORCE
	@scratch=$(D1_RTL_DIR).new.$$$$; rm -rf $$scratch; mkdir -p $$scratch $(D1_RTL_DIR); \
	cp $(D_RTL_DIR)/*.sv $$scratch/; \
	patch -s -p2 -d $$scratch --no-backup-if-mismatch < $(D1_RTL_PATCH) \
	  || { echo "$(D1_RTL_PATCH) does not apply to D's RTL"; rm -rf $$scratch; exit 1; }; \
	for file in $$scratch/*.sv; do \
	  cmp -s $$file $(D1_RTL_DIR)/$$(basename $$file) || cp $$file $(D1_RTL_DIR)/; \
	done; \
	rm -rf $$scratch
	$(call update_sum,md5sum $(D1_RTL_PATCH) $(D1_RTL_FILES))

$(D1_RTL_FILES): $(D1_RTL_SUM) ;
