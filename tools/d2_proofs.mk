# PROOFS OF REVISION D2
# Included by the Makefile after d2/d2.mk
D2_PROOF_DIR  ?= build/d2_proofs
D2_PROOF_WALL ?= 600
D2_GATE_MODEL  = proof/sg13g2_slgcp_1.sv

# RTL AGAINST D1'S RTL
# D2's patch changes rht_regs.sv and adds the scan_en connection of u_regs
# in regulus_ht.sv, and nothing else. The target first checks exactly that
# on the two folders: the same files in the same order in both designs,
# every file but those two byte-identical, and regulus_ht.sv equal to D1's
# once that one connection is taken out. The rest of the block is then the
# same netlist around both register files, so equal register files give
# equal blocks, and the proof is made on a miter of D1's rht_regs and D2's
# (d2/proof/rht_regs_miter.sv). Every input of the unit is shared and free
# at every step, rst_n included (low at the first step, then free and
# asynchronous), clk toggles on every step under multiclock, scan_en is
# tied low, and every output is compared at every step. test_mode does not
# reach rht_regs. The clock gates are the kit cell's latch and AND
# (proof/sg13g2_slgcp_1.sv). The command registers and rdata_hold have no
# reset, and are assumed equal in both copies at the first step. The miter
# also asserts that each register equals its namesake, which makes the
# proof close by k-induction of depth 2.
D2_EQUAL_PROOF = d2/proof/regs_equal.sby
D2_EQUAL_DIR   = $(D2_PROOF_DIR)/rtl_equal

.PHONY: rtl-proof-d2 rtl-proof-d2-bad

# $(1) D1's folder, $(2) D2's folder, $(3) the verdict that passes, PASS or FAIL
define d2_rtl_diff
	@test "$(notdir $(D1_RTL_FILES))" = "$(notdir $(D2_RTL_FILES))" || { echo "rtl-diff: D1 and D2 list other files"; exit 1; }; \
	test -n "$$(ls $(1)/*.sv 2>/dev/null)" -a -n "$$(ls $(2)/*.sv 2>/dev/null)" || { echo "rtl-diff: no RTL in $(1) or $(2)"; exit 1; }; \
	problems=""; \
	for name in $$( (ls $(1); ls $(2)) | sort -u); do \
	  test -f $(1)/$$name -a -f $(2)/$$name || { problems="$$problems $$name:only-one-side"; continue; }; \
	  case $$name in \
	    rht_regs.sv) ;; \
	    regulus_ht.sv) \
	      added=$$(( $$(grep -c '^ *\.scan_en *(scan_en),$$' $(2)/$$name) - $$(grep -c '^ *\.scan_en *(scan_en),$$' $(1)/$$name) )); \
	      awk '/^  \) u_regs \($$/ { inside = 1 } \
	           inside && /^ *\.scan_en *\(scan_en\),$$/ { inside = 0; next } \
	           /^  \);$$/ { inside = 0 } { print }' $(2)/$$name | cmp -s - $(1)/$$name \
	        && test $$added -eq 1 || problems="$$problems $$name:not-only-the-scan_en-of-u_regs" ;; \
	    *) cmp -s $(1)/$$name $(2)/$$name || problems="$$problems $$name:differs" ;; \
	  esac; \
	done; \
	verdict=PASS; test -z "$$problems" || verdict=FAIL; \
	echo "rtl-diff $(2): $$verdict$${problems:+ ($${problems# })}" | tee -a $(D2_EQUAL_DIR)/summary.txt; \
	test $$verdict = $(3)
endef

# $(1) folder, $(2) D2's RTL folder, $(3) gate model, $(4) defines, $(5)
# task, prove or bmc, $(6) the verdict that passes. A FAIL counts only with
# the assertion that failed, and a run out of time or broken fails.
define d2_equal_run
	@mkdir -p $(1)
	@sed 's/^module rht_regs #(/module rht_regs_d1 #(/' $(D1_RTL_DIR)/rht_regs.sv > $(1)/rht_regs_d1.sv; \
	grep -q '^module rht_regs_d1 #(' $(1)/rht_regs_d1.sv || { echo "no renamed copy of D1's rht_regs"; exit 1; }
	@sed -e 's|@RTL@|$(2)|' -e 's|@GATE@|$(3)|' -e 's|@DIR@|$(1)|' -e 's|@DEFINES@|$(4)|' \
	  $(D2_EQUAL_PROOF) > $(1)/regs_equal.sby
	@start=$$(date +%s); \
	timeout $(D2_PROOF_WALL) $(SBY) -f -d $(1)/$(5) $(1)/regs_equal.sby $(5) > $(1)/$(5).log 2>&1; \
	verdict=$$(grep -h -o 'DONE ([A-Z]*' $(1)/$(5).log | tail -n 1 | cut -d '(' -f 2); \
	where=$$(grep -h -o 'failed assertion .* step [0-9]*' $(1)/$(5).log | head -n 1 \
	  | sed 's/.*rht_regs_miter.sv:\([0-9]*\)\..* step \([0-9]*\)/\1 \2/'); \
	failed=""; \
	if [ -n "$$where" ]; then \
	  set -- $$where; \
	  failed="rht_regs_miter.sv:$$1 at step $$2, $$(sed -n "$${1}p" d2/proof/rht_regs_miter.sv | sed 's/^ *assert (\(.*\));/\1/')"; \
	fi; \
	test "$$verdict" != FAIL -o -n "$$failed" || verdict="FAIL with no failed assertion"; \
	echo "$(notdir $(1)): $${verdict:-no verdict}$${failed:+ ($$failed)}, $(5) after $$(( $$(date +%s) - start )) s" \
	  | tee -a $(D2_EQUAL_DIR)/summary.txt; \
	test "$$verdict" = $(6) || { grep -h -e ERROR -e 'DONE' $(1)/$(5).log | tail -n 4; exit 1; }

endef

rtl-proof-d2: d1-rtl d2-rtl
	rm -rf $(D2_EQUAL_DIR)/d2
	mkdir -p $(D2_EQUAL_DIR)/d2
	@date +%s > $(D2_EQUAL_DIR)/d2/start
	$(call d2_rtl_diff,$(D1_RTL_DIR),$(D2_RTL_DIR),PASS)
	$(call d2_equal_run,$(D2_EQUAL_DIR)/d2,$(D2_RTL_DIR),$(D2_GATE_MODEL),,prove,PASS)
	@echo "rtl-proof-d2: PASS, D2's register file equals D1's at every output from reset, in $$(( $$(date +%s) - $$(cat $(D2_EQUAL_DIR)/d2/start) )) s"

# BAD INPUTS
# Copies of D2's RTL with entry 2's two words under one gate that either
# word's write opens (DR37), and with a register in front of the line
# length's gate enable, and D2's RTL with the gate's latch taken out of its
# model, so that the enable reaches the AND directly. The depth-2 proof
# cannot show a trace, so these run the same miter in a bounded search that
# must find one, first with every assertion and then with the outputs
# alone. Two more copies must fail the folder check: one with a comment
# added to rht_sync.sv, and one whose u_regs takes scan_en high.
D2_EQUAL_BAD = gate_two_words enable_late

# $(1) name
define d2_equal_mutant
	rm -rf $(D2_EQUAL_DIR)/bad/$(1)
	mkdir -p $(D2_EQUAL_DIR)/bad/$(1)/rtl
	cp $(D2_RTL_DIR)/*.sv $(D2_EQUAL_DIR)/bad/$(1)/rtl/
	patch -s -p2 -d $(D2_EQUAL_DIR)/bad/$(1)/rtl --no-backup-if-mismatch < d2/proof/$(1).patch \
	  || { echo "d2/proof/$(1).patch does not apply to D2's RTL"; exit 1; }
	$(call d2_equal_run,$(D2_EQUAL_DIR)/bad/$(1),$(D2_EQUAL_DIR)/bad/$(1)/rtl,$(D2_GATE_MODEL),,bmc,FAIL)
	$(call d2_equal_run,$(D2_EQUAL_DIR)/bad/$(1)_outputs,$(D2_EQUAL_DIR)/bad/$(1)/rtl,$(D2_GATE_MODEL),-D OUTPUTS_ONLY,bmc,FAIL)
endef

rtl-proof-d2-bad: d1-rtl d2-rtl
	rm -rf $(D2_EQUAL_DIR)/bad
	mkdir -p $(D2_EQUAL_DIR)/bad
	@date +%s > $(D2_EQUAL_DIR)/bad/start
	$(foreach mutant,$(D2_EQUAL_BAD),$(call d2_equal_mutant,$(mutant)))
	mkdir -p $(D2_EQUAL_DIR)/bad/no_latch/gate
	cp $(D2_GATE_MODEL) $(D2_EQUAL_DIR)/bad/no_latch/gate/
	patch -s -p2 -d $(D2_EQUAL_DIR)/bad/no_latch/gate --no-backup-if-mismatch < d2/proof/no_latch.patch \
	  || { echo "d2/proof/no_latch.patch does not apply to $(D2_GATE_MODEL)"; exit 1; }
	$(call d2_equal_run,$(D2_EQUAL_DIR)/bad/no_latch,$(D2_RTL_DIR),$(D2_EQUAL_DIR)/bad/no_latch/gate/$(notdir $(D2_GATE_MODEL)),,bmc,FAIL)
	$(call d2_equal_run,$(D2_EQUAL_DIR)/bad/no_latch_outputs,$(D2_RTL_DIR),$(D2_EQUAL_DIR)/bad/no_latch/gate/$(notdir $(D2_GATE_MODEL)),-D OUTPUTS_ONLY,bmc,FAIL)
	mkdir -p $(D2_EQUAL_DIR)/bad/sync_changed $(D2_EQUAL_DIR)/bad/scan_en_high
	cp $(D2_RTL_DIR)/*.sv $(D2_EQUAL_DIR)/bad/sync_changed/
	echo '// added' >> $(D2_EQUAL_DIR)/bad/sync_changed/rht_sync.sv
	$(call d2_rtl_diff,$(D1_RTL_DIR),$(D2_EQUAL_DIR)/bad/sync_changed,FAIL)
	cp $(D2_RTL_DIR)/*.sv $(D2_EQUAL_DIR)/bad/scan_en_high/
	sed -i '/^  ) u_regs ($$/,/^  );$$/ s/^\( *\.scan_en *\)(scan_en),$$/\1(1'"'"'b1),/' $(D2_EQUAL_DIR)/bad/scan_en_high/regulus_ht.sv
	$(call d2_rtl_diff,$(D1_RTL_DIR),$(D2_EQUAL_DIR)/bad/scan_en_high,FAIL)
	@echo "rtl-proof-d2-bad: every bad input failed, in $$(( $$(date +%s) - $$(cat $(D2_EQUAL_DIR)/bad/start) )) s"

# NETLIST AGAINST D2'S RTL
# Set up as make proof-d does, with D2's RTL and the stages of D2's
# synthesis as hints, and scan_en held low. D2's layout has an antenna
# diode on pix_rst_n and a decap beside it. Cells with no output are taken
# out of the proof's copy, because the checker otherwise names them in its
# pass line as let off, and a pass must read as D's does. The bad input is
# a copy of the netlist with the gate that reads D2_BAD_NET inverted, in
# the register file as for proof-d-bad. D's net staging_locked is not used,
# because in D2's netlist its one reader outside its own hold logic is a
# cell with no complement in the library.
D2_NETLIST        ?= $(D2_RESULTS)/6_final.v
D2_PROOF_HINTS    ?= $(D2_SYNTH_DIR)/stages
D2_BAD_NET        ?= u_regs.kept_valid
D2_PHYSICAL_CELLS  = sg13g2_(antennanp|decap_[0-9]+|fill_[0-9]+)

.PHONY: proof-d2 proof-d2-bad

proof-d2 proof-d2-bad: D_PROOF_WALL = $(D2_PROOF_WALL)

# $(1) folder, $(2) netlist
define d2_netlist_job
	test -f $(2) || { echo "no netlist $(2)"; exit 1; }
	test -d $(D2_PROOF_HINTS) || { echo "no hints $(D2_PROOF_HINTS)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --threads $(D_PROOF_THREADS) --top regulus_ht --lib $(CELL_LIB) --lib $(D_SRAM_LIB) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(D2_RTL_FILES) \
	  > $(1)/ref.log 2>&1 || { tail -n 12 $(1)/ref.log; exit 1; }
	tclsh tools/remove_outputs.tcl $(2) $(1)/scan_out_removed.v regulus_ht scan_out
	awk '/^ *$(D2_PHYSICAL_CELLS) / { print $$2 > "$(1)/physical_cells.txt"; skip = 1 } \
	  skip { if (/\);/) skip = 0; next } { print }' $(1)/scan_out_removed.v > $(1)/in/netlist.v
	@echo "$(notdir $(1)): $$(cat $(1)/physical_cells.txt 2>/dev/null | wc -l) antenna, decap and fill cells taken out: $$(cat $(1)/physical_cells.txt 2>/dev/null | tr '\n' ' ')"
	cp -r $(D2_PROOF_HINTS) $(1)/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(D_SRAM_LIB)|' \
	  -e 's|@WALL@|$(D_PROOF_WALL)|' -e 's|@THREADS@|$(D_PROOF_THREADS)|' \
	  tools/equiv.yaml > $(1)/job.yaml
endef

proof-d2: d2-rtl synth-d2
	$(call d2_netlist_job,$(D2_PROOF_DIR)/netlist,$(D2_NETLIST))
	$(call d_proof_run,$(D2_PROOF_DIR)/netlist,0,4)
	@echo "proof-d2: PASS, $(D2_NETLIST) equals D2's RTL"

proof-d2-bad: d2-rtl synth-d2
	test -f $(D2_NETLIST) || { echo "no netlist $(D2_NETLIST)"; exit 1; }
	mkdir -p $(D2_PROOF_DIR)
	tclsh eco/c/proof/invert_gate.tcl $(D2_NETLIST) $(D2_PROOF_DIR)/bad_gate.v $(D2_BAD_NET) $(CELL_LIB)
	$(call d2_netlist_job,$(D2_PROOF_DIR)/bad_netlist,$(D2_PROOF_DIR)/bad_gate.v)
	$(call d_proof_run,$(D2_PROOF_DIR)/bad_netlist,1)
	@echo "proof-d2-bad: the netlist with one gate inverted differs from D2's RTL"

# REGISTER PORT ACROSS RESETS
# D1's register-port proof and its six reached cases on D2's RTL, with
# D1's checker and bound. D2's copy of the port (d2/proof/rht_register_port.sv)
# ties the register file's scan_en low, and the proof reads the gate's model.
# The bad inputs are D1's list on D2's RTL, with D2's RTL without the
# bridge's wait (d2/rtl.patch and d1/mutants/bridge_without_wait.patch
# applied to D's RTL).
D2_PORT_DIR = $(D2_PROOF_DIR)/port
D2_D_GATED  = $(D2_PORT_DIR)/bad/d_rtl

.PHONY: port-proof-d2 port-proof-d2-bad

port-proof-d2 port-proof-d2-bad: D1_PORT_PROOF = d2/proof/ack_wait.sby
port-proof-d2 port-proof-d2-bad: D1_PORT_WALL = $(D2_PROOF_WALL)

port-proof-d2: d2-rtl
	rm -rf $(D2_PORT_DIR)/d2
	mkdir -p $(D2_PORT_DIR)/d2
	@date +%s > $(D2_PORT_DIR)/d2/start
	$(call d1_port_run,$(D2_PORT_DIR)/d2/prove,$(D2_RTL_DIR),-D ACK_EDGES=$(D1_ACK_EDGES),PASS)
	$(foreach case,$(D1_PORT_CASES),$(call d1_port_run,$(D2_PORT_DIR)/d2/reach_$(case),$(D2_RTL_DIR),-D CHECKS=0 -D REACH=$(case),FAIL,reached))
	@echo "port-proof-d2: PASS, checks (a) to (c) proved with an acknowledge within $(D1_ACK_EDGES) edges, $(words $(D1_PORT_CASES)) cases reached, in $$(( $$(date +%s) - $$(cat $(D2_PORT_DIR)/d2/start) )) s"

# $(1) name, $(2) patch, $(3) checks
define d2_port_mutant
	rm -rf $(D2_PORT_DIR)/bad/$(1)
	mkdir -p $(D2_PORT_DIR)/bad/$(1)/rtl
	cp $(D2_RTL_DIR)/*.sv $(D2_PORT_DIR)/bad/$(1)/rtl/
	patch -s -p2 -d $(D2_PORT_DIR)/bad/$(1)/rtl --no-backup-if-mismatch < $(2) \
	  || { echo "$(2) does not apply to D2's RTL"; exit 1; }
	$(call d1_port_run,$(D2_PORT_DIR)/bad/$(1),$(D2_PORT_DIR)/bad/$(1)/rtl,-D ACK_EDGES=$(D1_ACK_EDGES) -D CHECKS=$(3),FAIL)
endef

port-proof-d2-bad: d-rtl d2-rtl
	rm -rf $(D2_PORT_DIR)/bad
	mkdir -p $(D2_D_GATED)
	@date +%s > $(D2_PORT_DIR)/bad/start
	cp $(D_RTL_DIR)/*.sv $(D2_D_GATED)/
	patch -s -p2 -d $(D2_D_GATED) --no-backup-if-mismatch < $(D2_RTL_PATCH) \
	  || { echo "$(D2_RTL_PATCH) does not apply to D's RTL"; exit 1; }
	patch -s -p2 -d $(D2_D_GATED) --no-backup-if-mismatch < d1/mutants/bridge_without_wait.patch \
	  || { echo "d1/mutants/bridge_without_wait.patch does not apply to D2's RTL"; exit 1; }
	$(call d1_port_run,$(D2_PORT_DIR)/bad/d,$(D2_D_GATED),-D ACK_EDGES=$(D1_ACK_EDGES) -D CHECKS=1,FAIL)
	$(call d1_port_run,$(D2_PORT_DIR)/bad/d_host_8,$(D2_D_GATED),-D ACK_EDGES=$(D1_ACK_EDGES) -D CHECKS=1 -D PIXEL_RESET_ONLY -D HOST_EDGES=8,FAIL)
	$(foreach mutant,$(D1_PORT_MUTANTS),$(call d2_port_mutant,$(word 1,$(subst :, ,$(mutant))),d1/proof/$(word 1,$(subst :, ,$(mutant))).patch,$(word 2,$(subst :, ,$(mutant)))))
	$(call d2_port_mutant,late_abort,tests/mutants/bridge_late_abort.patch,4)
	$(call d1_port_run,$(D2_PORT_DIR)/bad/edges_$(shell expr $(D1_ACK_EDGES) - 1),$(D2_RTL_DIR),-D ACK_EDGES=$(shell expr $(D1_ACK_EDGES) - 1) -D CHECKS=2,FAIL)
	$(call d1_port_run,$(D2_PORT_DIR)/bad/overlap_at_pins,$(D2_RTL_DIR),-D ACK_EDGES=$(D1_ACK_EDGES) -D CHECKS=1 -D OVERLAP_AT_PINS,FAIL)
	@echo "port-proof-d2-bad: every bad input failed its check, in $$(( $$(date +%s) - $$(cat $(D2_PORT_DIR)/bad/start) )) s"
