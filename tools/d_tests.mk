# DERIVATIVE D: BANK-BOUNDARY TEST
# D's own bench against the model, on D's RTL and on broken copies of it.
# Included by the Makefile after d/d.mk.
D_TEST_DIR     = build/d_tests
D_BANK_BENCH   = d/tests/bank_boundary_tb.sv
D_BANK_GEN     = d/tests/gen_bank_boundary.py
D_BANK_VECTORS = $(D_TEST_DIR)/vectors
D_BANK_PIXELS  = $(D_BANK_VECTORS)/bank_boundary.pix.hex
D_BROKEN       = bank_from_x9 write_buffer_inverted write_buffer_from_read collision_ignored cut_reads_kept

.PHONY: bank-boundary-vectors-d bank-boundary-d bank-boundary-broken-d

# VECTORS
# The pixel file is written last, so it stands for a complete set.
bank-boundary-vectors-d: $(D_BANK_PIXELS)

$(D_BANK_PIXELS): $(D_BANK_GEN) model/rht_model.py model/gen_cases.py
	rm -rf $(D_BANK_VECTORS)
	mkdir -p $(D_BANK_VECTORS)
	python3 $(D_BANK_GEN) --out $(D_BANK_VECTORS) --jobs $(SIM_THREADS)

# $(1) log, $(2) RTL files
# A run passes only when the simulator exits with 0, the last verdict is
# BANK-BOUNDARY PASS and no case failed.
define bank_boundary_run
	@mkdir -p $(dir $(1))
	@$(SIM) sim $(SIM_OPTIONS) +define+BANK_PROBES -f $(D_KIT_MODELS) $(2) $(D_BANK_BENCH) \
	  --top bank_boundary_tb +vectors=$(D_BANK_VECTORS) > $(1) 2>&1; echo $$? > $(1).status
	@status=$$(cat $(1).status); verdict=$$(grep '^BANK-BOUNDARY' $(1) | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${verdict%%:*}" = "BANK-BOUNDARY PASS" ] && ! grep -q '^CASE .* FAIL' $(1); then \
	  echo PASS > $(1).verdict; \
	elif [ "$${verdict%%:*}" = "BANK-BOUNDARY FAIL" ]; then \
	  echo FAIL > $(1).verdict; \
	else \
	  echo "NO VERDICT (exit $$status)" > $(1).verdict; \
	fi

endef

# D'S RTL
bank-boundary-d: d-rtl $(D_BANK_PIXELS)
	@test -n "$(D_RTL_FILES)" || { echo "bank-boundary-d: no RTL files read from $(D_DESIGN)"; exit 1; }
	@rm -rf $(D_TEST_DIR)/rtl
	@date +%s > $(D_TEST_DIR)/start
	$(call bank_boundary_run,$(D_TEST_DIR)/rtl/bank_boundary.log,$(D_RTL_FILES))
	@grep -h -e '^CASE .* PASS' -e '^CASE .* FAIL' -e '^ERROR' -e '^BANK-BOUNDARY' $(D_TEST_DIR)/rtl/bank_boundary.log | head -n 60
	@echo "bank-boundary-d: $$(cat $(D_TEST_DIR)/rtl/bank_boundary.log.verdict) in $$(( $$(date +%s) - $$(cat $(D_TEST_DIR)/start) )) s"
	@test "$$(cat $(D_TEST_DIR)/rtl/bank_boundary.log.verdict)" = PASS

# BROKEN COPIES
# Each copy is D's RTL with a patch from d/broken/ applied on top. A copy
# counts as caught only when the bench runs to a FAIL verdict; a run that
# stops without one is reported and fails the target.
D_BROKEN_DIR = $(D_TEST_DIR)/broken

# $(1) broken copy
define d_broken_copy
	@rm -rf $(D_BROKEN_DIR)/$(1)
	@mkdir -p $(D_BROKEN_DIR)/$(1)/rtl
	@cp $(D_RTL_DIR)/*.sv $(D_BROKEN_DIR)/$(1)/rtl/
	@patch -s -p2 -d $(D_BROKEN_DIR)/$(1)/rtl --no-backup-if-mismatch < d/broken/$(1).patch \
	  || { echo "d/broken/$(1).patch does not apply to D's RTL"; exit 1; }
	$(call bank_boundary_run,$(D_BROKEN_DIR)/$(1)/bank_boundary.log,$(patsubst $(D_RTL_DIR)/%,$(D_BROKEN_DIR)/$(1)/rtl/%,$(D_RTL_FILES)))
	@log=$(D_BROKEN_DIR)/$(1)/bank_boundary.log; verdict=$$(cat $$log.verdict); \
	if [ "$$verdict" = FAIL ]; then echo "$(1)" >> $(D_BROKEN_DIR)/caught.txt; fi; \
	echo "$(1): $$verdict, $$(grep -c '^CASE .* FAIL' $$log) cases failed: $$(grep '^CASE .* FAIL' $$log | cut -d ' ' -f 2 | tr '\n' ' ')"; \
	echo "  first failing line: $$(grep -m 1 -e '^ERROR' -e '^CASE .* FAIL' $$log)"; \
	mismatch=$$(grep -m 1 '^ERROR .*: code [0-9]* (' $$log); \
	echo "  first code mismatch: $${mismatch:-none}"; \
	echo "  cases with code mismatches: $$(grep '^ERROR .*: code [0-9]* (' $$log | cut -d ' ' -f 2 | uniq | tr '\n' ' ')"

endef

bank-boundary-broken-d: d-rtl $(D_BANK_PIXELS)
	@rm -rf $(D_BROKEN_DIR)
	@mkdir -p $(D_BROKEN_DIR)
	@date +%s > $(D_BROKEN_DIR)/start
	$(foreach copy,$(D_BROKEN),$(call d_broken_copy,$(copy)))
	@expected=$(words $(D_BROKEN)); \
	caught=$$(grep -c . $(D_BROKEN_DIR)/caught.txt 2>/dev/null); \
	echo "bank-boundary-broken-d: $${caught:-0} of $$expected broken copies fail the bank-boundary test, in $$(( $$(date +%s) - $$(cat $(D_BROKEN_DIR)/start) )) s"; \
	test "$${caught:-0}" -eq $$expected
