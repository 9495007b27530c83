# D'S OWN SURVIVOR COLLISION_BUFFER_ONLY
# Included by the Makefile after tools/d_tests.mk and tools/d_bench.mk.
COLLISION_DIR      ?= build/collision_d
COLLISION_MUTANT   ?= collision_buffer_only
COLLISION_CAUGHT   ?= collision_bank_inverted
COLLISION_BAD      ?= read_bank_inverted
COLLISION_DUMP      = d/tests/port_dump.sv

.PHONY: port-compare-d-collision port-compare-d-collision-bad mutant-proof-collision-d mutant-proof-collision-d-bad

# $(1) folder, $(2) mutant. D's RTL is copied to $(1)/rtl and patched there.
define collision_copy
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(D_RTL_DIR)/*.sv $(1)/rtl/
	patch -s -p2 -d $(1)/rtl --no-backup-if-mismatch < d/mutants/$(2).patch \
	  || { echo "d/mutants/$(2).patch does not apply to D's RTL"; exit 1; }
endef

# PORT DUMPS
# $(1) folder, $(2) RTL files. The locked bench's runs and the bank-boundary
# test, each writing the block's ports at every edge of both clocks and the
# line buffer's at every pix_clk edge. A run's verdict goes to NAME.verdict
# as PASS, FAIL or NONE.
define collision_dumps
	@mkdir -p $(1)
	@for run in $(D_LOCKED_RUNS); do \
	  log=$(1)/$$run.log; \
	  $(SIM) sim $(SIM_OPTIONS) -f $(D_KIT_MODELS) $(2) $(BENCH_FILES) $(COLLISION_DUMP) --top regulus_ht_tb \
	    +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(D_BENCH_PERIOD) +port_dump=$(1)/$$run.ports > $$log 2>&1; status=$$?; \
	  if ! grep -q -e '^BENCH PASS' -e '^BENCH FAIL' -e '^ERROR' $$log; then echo NONE > $(1)/$$run.verdict; \
	  elif [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ]; then echo PASS > $(1)/$$run.verdict; \
	  else echo FAIL > $(1)/$$run.verdict; fi; \
	done
	@log=$(1)/bank_boundary.log; \
	$(SIM) sim $(SIM_OPTIONS) +define+BANK_PROBES -f $(D_KIT_MODELS) $(2) $(D_BANK_BENCH) $(COLLISION_DUMP) \
	  --top bank_boundary_tb +vectors=$(D_BANK_VECTORS) +port_dump=$(1)/bank_boundary.ports > $$log 2>&1; status=$$?; \
	verdict=$$(grep '^BANK-BOUNDARY' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${verdict%%:*}" = "BANK-BOUNDARY PASS" ] && ! grep -q '^CASE .* FAIL' $$log; then \
	  echo PASS > $(1)/bank_boundary.verdict; \
	elif [ "$${verdict%%:*}" = "BANK-BOUNDARY FAIL" ]; then echo FAIL > $(1)/bank_boundary.verdict; \
	else echo NONE > $(1)/bank_boundary.verdict; fi
endef

# $(1) folder. Compares the mutant's dumps in $(1)/mutant with D's in
# $(1)/unchanged, run by run, into $(1)/compare.txt. Equal dumps are
# deleted after their hash is kept, since a run writes up to 160 MB.
define collision_compare
	@rm -f $(1)/compare.txt
	@for run in $(D_LOCKED_RUNS) bank_boundary; do \
	  for side in unchanged mutant; do \
	    test "$$(cat $(1)/$$side/$$run.verdict)" != NONE -a -s $(1)/$$side/$$run.ports -a -s $(1)/$$side/$$run.ports.buffer \
	      || echo "broken $$run: no verdict or no dump from the $$side copy" >> $(1)/compare.txt; \
	  done; \
	  if grep -q "^broken $$run:" $(1)/compare.txt 2>/dev/null; then continue; fi; \
	  block=same; buffer=same; \
	  cmp -s $(1)/unchanged/$$run.ports $(1)/mutant/$$run.ports || block=differ; \
	  cmp -s $(1)/unchanged/$$run.ports.buffer $(1)/mutant/$$run.ports.buffer || buffer=differ; \
	  echo "$$block $$run: block ports $$block, line-buffer ports $$buffer, $$(wc -l < $(1)/unchanged/$$run.ports) block samples, verdicts $$(cat $(1)/unchanged/$$run.verdict) and $$(cat $(1)/mutant/$$run.verdict)" >> $(1)/compare.txt; \
	  if [ $$block = differ ]; then \
	    line=$$(cmp $(1)/unchanged/$$run.ports $(1)/mutant/$$run.ports | sed -n 's/.* line //p'); \
	    echo "  first difference, D's RTL:  $$(sed -n "$${line}p" $(1)/unchanged/$$run.ports)" >> $(1)/compare.txt; \
	    echo "  first difference, mutant:   $$(sed -n "$${line}p" $(1)/mutant/$$run.ports)" >> $(1)/compare.txt; \
	  elif [ $$buffer = differ ]; then \
	    line=$$(cmp $(1)/unchanged/$$run.ports.buffer $(1)/mutant/$$run.ports.buffer | sed -n 's/.* line //p'); \
	    echo "  first line-buffer difference, D's RTL:  $$(sed -n "$${line}p" $(1)/unchanged/$$run.ports.buffer)" >> $(1)/compare.txt; \
	    echo "  first line-buffer difference, mutant:   $$(sed -n "$${line}p" $(1)/mutant/$$run.ports.buffer)" >> $(1)/compare.txt; \
	  else \
	    sha256sum $(1)/unchanged/$$run.ports $(1)/unchanged/$$run.ports.buffer >> $(1)/hashes.txt; \
	    rm -f $(1)/unchanged/$$run.ports $(1)/unchanged/$$run.ports.buffer $(1)/mutant/$$run.ports $(1)/mutant/$$run.ports.buffer; \
	  fi; \
	done
	@cat $(1)/compare.txt
endef

# $(1) folder, $(2) mutant
define collision_port_compare
	rm -rf $(1)
	mkdir -p $(1)
	@test -n "$(D_LOCKED_RUNS)" -a -n "$(D_BENCH_PERIOD)" || { echo "no bench runs or period read from $(D_DESIGN)"; exit 1; }
	@test -f "$(D_BANK_BENCH)" -a -f "$(D_BANK_PIXELS)" || { echo "no bank-boundary test or its vectors"; exit 1; }
	@date +%s > $(1)/start
	$(call collision_copy,$(1)/mutant,$(2))
	$(call collision_dumps,$(1)/unchanged,$(D_RTL_FILES))
	$(call collision_dumps,$(1)/mutant,$(patsubst $(D_RTL_DIR)/%,$(1)/mutant/rtl/%,$(D_RTL_FILES)))
	@for run in $(D_LOCKED_RUNS) bank_boundary; do \
	  test "$$(cat $(1)/unchanged/$$run.verdict)" = PASS || { echo "$$run does not pass on D's RTL"; exit 1; }; \
	done
	$(call collision_compare,$(1))
	@echo "$(2): $$(grep -c '^same' $(1)/compare.txt) of $(words $(D_LOCKED_RUNS) bank_boundary) runs with equal block ports, $$(grep -c 'line-buffer ports same' $(1)/compare.txt) with equal line-buffer ports, in $$(( $$(date +%s) - $$(cat $(1)/start) )) s"
	@! grep -q '^broken' $(1)/compare.txt || { echo "$(2): a run gave no verdict or no dump"; exit 1; }
endef

# PER-CYCLE PORT COMPARISON
# The survivor passes when every run gives the same ports in every cycle.
# The line buffer's queue_data is dumped only while queue_valid is high.
port-compare-d-collision: d-rtl $(D_BANK_PIXELS)
	$(call collision_port_compare,$(COLLISION_DIR)/ports/$(COLLISION_MUTANT),$(COLLISION_MUTANT))
	@test "$$(grep -c '^same' $(COLLISION_DIR)/ports/$(COLLISION_MUTANT)/compare.txt)" -eq $(words $(D_LOCKED_RUNS) bank_boundary)

# The comparison must see a mutant that the bench and the bank-boundary
# test catch.
port-compare-d-collision-bad: d-rtl $(D_BANK_PIXELS)
	$(call collision_port_compare,$(COLLISION_DIR)/ports/$(COLLISION_CAUGHT),$(COLLISION_CAUGHT))
	@grep -q '^differ' $(COLLISION_DIR)/ports/$(COLLISION_CAUGHT)/compare.txt \
	  || { echo "port-compare-d-collision-bad: no difference found on $(COLLISION_CAUGHT)"; exit 1; }

# MITER
# D's line buffer and the mutant's, both with the tracked-word stand-in of
# the SRAM, inside the real input stage, loop, output stage and weighting
# stage, in the model checker. The miter's comments give why agreement at
# what the input stage reads is agreement at the block's ports, and how the
# lemma runs combine into the proof.
COLLISION_WALL ?= 3600

# Lemma 1 is the ports' data. A lemma with a part is run once per part, a
# read's slot (0 to 2), or its slot and bank (4 * slot + bank).
COLLISION_LEMMAS ?= 1 2 3 4 9 10 13 14 15 \
  $(foreach lemma,5 6 11 12,$(foreach part,0 1 2,$(lemma):$(part))) \
  $(foreach lemma,7 8,$(foreach part,0 1 2 3 4 5 6 7 8 9 10 11,$(lemma):$(part)))

# $(1) folder, $(2) mutant
define collision_miter_copy
	$(call collision_copy,$(1),$(2))
	sed 's/^module rht_line_buffer (/module rht_line_buffer_mutant (/' $(1)/rtl/rht_line_buffer.sv > $(1)/rht_line_buffer_mutant.sv
	@grep -q '^module rht_line_buffer_mutant (' $(1)/rht_line_buffer_mutant.sv || { echo "no mutant line buffer in $(1)"; exit 1; }
	@sed -e 's|@RTL@|$(D_RTL_DIR)|' -e 's|@DIR@|$(1)|' d/proof/collision.sby > $(1)/collision.sby
endef

# $(1) folder, $(2) mutant, $(3) task, $(4) the verdict that passes, PASS or
# FAIL. A run that ends in neither, out of time or broken, fails either
# way, and a FAIL counts only with the assertion that failed.
define collision_miter_run
	@start=$$(date +%s); \
	timeout $(COLLISION_WALL) $(SBY) -f -d $(1)/$(3) $(1)/collision.sby $(3) > $(1)/$(3).log 2>&1; \
	verdict=$$(grep -h -o 'DONE ([A-Z]*' $(1)/$(3).log | tail -n 1 | cut -d '(' -f 2); \
	echo "$(2), $(3): $${verdict:-no verdict} after $$(( $$(date +%s) - start )) s" | tee -a $(COLLISION_DIR)/proof_times.txt; \
	test "$$verdict" = $(4) || { grep -h -e ERROR -e summary -e DONE $(1)/$(3).log | tail -n 6; exit 1; }; \
	test $(4) = PASS || grep -q 'failed assertion' $(1)/$(3).log || { echo "FAIL with no failed assertion"; exit 1; }
	@grep -h -e 'summary: .*reached' -e 'summary: .*failed assertion' -e 'returned' $(1)/$(3).log | tail -n 4
endef

# $(1) folder, $(2) mutant. The control lemmas run in the background while
# the other lemmas run one after another, each with what is left of the
# wall since $(1)/start. Every run must pass.
define collision_lemma_runs
	@start=$$(cat $(1)/start); rm -f $(1)/lemmas.txt; \
	( timeout $$(( $(COLLISION_WALL) - $$(date +%s) + start )) $(SBY) -f -d $(1)/prove $(1)/collision.sby prove > $(1)/prove.log 2>&1 ) & \
	for run in $(COLLISION_LEMMAS); do \
	  lemma=$${run%%:*}; part=-1; case $$run in *:*) part=$${run#*:};; esac; \
	  name=lemma_$$lemma; [ $$part = -1 ] || name=lemma_$${lemma}_$$part; \
	  sed -e "s/@LEMMA@/$$lemma/" -e "s/@PART@/$$part/" $(1)/collision.sby > $(1)/$$name.sby; \
	  left=$$(( $(COLLISION_WALL) - $$(date +%s) + start )); \
	  if [ $$left -le 0 ]; then echo "$$name: out of time" >> $(1)/lemmas.txt; continue; fi; \
	  begin=$$(date +%s); \
	  timeout $$left $(SBY) -f -d $(1)/$$name $(1)/$$name.sby lemma > $(1)/$$name.log 2>&1; \
	  verdict=$$(grep -h -o 'DONE ([A-Z]*' $(1)/$$name.log | tail -n 1 | cut -d '(' -f 2); \
	  echo "$$name: $${verdict:-no verdict} after $$(( $$(date +%s) - begin )) s" >> $(1)/lemmas.txt; \
	done; \
	wait; \
	verdict=$$(grep -h -o 'DONE ([A-Z]*' $(1)/prove.log | tail -n 1 | cut -d '(' -f 2); \
	echo "prove: $${verdict:-no verdict} after $$(( $$(date +%s) - start )) s" >> $(1)/lemmas.txt; \
	passed=$$(grep -c ': PASS after' $(1)/lemmas.txt); \
	echo "$(2), lemmas: $$passed of $(words $(COLLISION_LEMMAS) prove) runs passed, $$(( $$(date +%s) - start )) s for the target" | tee -a $(COLLISION_DIR)/proof_times.txt; \
	grep -v ': PASS after' $(1)/lemmas.txt || true; \
	test $$passed -eq $(words $(COLLISION_LEMMAS) prove)
	@grep -h 'summary: successful proof' $(1)/prove.log
endef

# The cover shows the mutant holding a read that D's copy issues, with
# every lemma assumed.
mutant-proof-collision-d: d-rtl
	@mkdir -p $(COLLISION_DIR)
	$(call collision_miter_copy,$(COLLISION_DIR)/proof/$(COLLISION_MUTANT),$(COLLISION_MUTANT))
	@date +%s > $(COLLISION_DIR)/proof/$(COLLISION_MUTANT)/start
	$(call collision_miter_run,$(COLLISION_DIR)/proof/$(COLLISION_MUTANT),$(COLLISION_MUTANT),cover,PASS)
	$(call collision_lemma_runs,$(COLLISION_DIR)/proof/$(COLLISION_MUTANT),$(COLLISION_MUTANT))

# The miter must fail on a mutant that the bench and the bank-boundary test
# catch. read_bank_inverted fails at the first pop of a 4-pixel page's
# second line, step 57. collision_bank_inverted needs a longer line to
# show, and its bounded check was at step 57 with no answer after 7 minutes.
mutant-proof-collision-d-bad: d-rtl
	@mkdir -p $(COLLISION_DIR)
	$(call collision_miter_copy,$(COLLISION_DIR)/proof/$(COLLISION_BAD),$(COLLISION_BAD))
	$(call collision_miter_run,$(COLLISION_DIR)/proof/$(COLLISION_BAD),$(COLLISION_BAD),bmc,FAIL)
