# PROOFS OF REVISION C
# Included by the Makefile after eco/c/c.mk
C_NETLIST       ?= build/flow_c/6_final.v
C_PROOF_DIR     ?= build/c_proofs
C_PROOF_WALL    ?= 1800
C_PROOF_THREADS ?= $(EQUIV_THREADS)
C_LOW_PATCH      = eco/c/proof/repeat_low.patch
C_BAD_WRITE      = eco/c/proof/ctrl_decode.patch
C_BAD_NET       ?= u_regs.kept_valid

.PHONY: proof-c proof-c-released proof-c-bad

# $(1) folder with job.yaml and in/, $(2) the exit status that passes. Only
# an answer counts, so a run out of budget or refused fails either way.
define c_proof_run
	@cd $$(realpath $(1)) || exit 1; \
	start=$$(date +%s); \
	$(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h -e 'Found difference' -e 'suspect:' -e 'Verdict' run.log; \
	echo "$(notdir $(1)): exit $$status after $$seconds s" | tee result.txt; \
	test $$status -eq $(2) || { grep -v 'at work' run.log | tail -n 12; exit 1; }; \
	test $(2) -eq 0 || grep -q 'Found difference for' run.log
endef

# NETLIST AGAINST THE PATCHED RTL
# $(1) folder, $(2) netlist. Set up as make equiv does, with the synthesis
# stages of the patched RTL as hints.
define c_netlist_job
	test -f $(2) || { echo "no netlist $(2)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top regulus_ht --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(C_RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -n 12 $(1)/ref.log; exit 1; }
	tclsh tools/remove_outputs.tcl $(2) $(1)/in/netlist.v regulus_ht scan_out
	cp -r $(C_SYNTH_DIR)/stages $(1)/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' \
	  -e 's|@WALL@|$(C_PROOF_WALL)|' -e 's|@THREADS@|$(C_PROOF_THREADS)|' \
	  tools/equiv.yaml > $(1)/job.yaml
endef

proof-c: $(C_RTL_SUM) synth-c
	$(call c_netlist_job,$(C_PROOF_DIR)/netlist,$(C_NETLIST))
	$(call c_proof_run,$(C_PROOF_DIR)/netlist,0)

# PATCHED RTL AGAINST THE RELEASED RTL
# $(1) folder, $(2) patches applied in turn to a copy of C's RTL
define c_rtl_copy
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(C_RTL_FILES) $(1)/rtl/
	for patch in $(2); do \
	  patch -s -p2 -d $(1)/rtl --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
endef

# $(1) folder, $(2) golden files, $(3) candidate files. The golden is the
# reference writer's print and the candidate Yosys's gates, whose x on an
# unreachable arm the checker refuses, so it is tied to zero there.
define c_rtl_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top regulus_ht --lib $(CELL_LIB) --lib $(SRAM_LIB) --findings $(1)/in/findings.txt \
	  -o $(1)/in/golden.v $(2) > $(1)/ref.log 2>&1 || { tail -n 12 $(1)/ref.log; exit 1; }
	$(YOSYS) -q -l $(1)/elaborate.log -p 'read_liberty -lib $(CELL_LIB); read_liberty -lib $(SRAM_LIB); \
	  read_slang $(3) --top regulus_ht; proc; flatten; opt_dff -nodffe -nosdff; techmap; setundef -zero; \
	  opt_clean; write_verilog -noattr -noexpr $(1)/in/candidate.v'
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' \
	  -e 's|@WALL@|$(C_PROOF_WALL)|' -e 's|@THREADS@|$(C_PROOF_THREADS)|' \
	  tools/equiv_c_rtl.yaml > $(1)/job.yaml
endef

C_LOW_DIR   = $(C_PROOF_DIR)/repeat_low
C_LOW_FILES = $(patsubst $(C_RTL_DIR)/%,$(C_LOW_DIR)/rtl/%,$(C_RTL_FILES))

# Both ways, so that each side is read once by each reader
proof-c-released: $(C_RTL_SUM)
	$(call c_rtl_copy,$(C_LOW_DIR),$(C_LOW_PATCH))
	$(call c_rtl_job,$(C_PROOF_DIR)/released_low,$(RTL_FILES),$(C_LOW_FILES))
	$(call c_proof_run,$(C_PROOF_DIR)/released_low,0)
	$(call c_rtl_job,$(C_PROOF_DIR)/low_released,$(C_LOW_FILES),$(RTL_FILES))
	$(call c_proof_run,$(C_PROOF_DIR)/low_released,0)

# BAD INPUTS
# A copy of the netlist with one gate of the new logic inverted, found as a
# reader of C_BAD_NET, and a copy of the repeat-low RTL in which the control
# register also takes writes to 0x80.
C_BAD_WRITE_DIR   = $(C_PROOF_DIR)/bad_write_rtl
C_BAD_WRITE_FILES = $(patsubst $(C_RTL_DIR)/%,$(C_BAD_WRITE_DIR)/rtl/%,$(C_RTL_FILES))

proof-c-bad: $(C_RTL_SUM) synth-c
	test -f $(C_NETLIST) || { echo "no netlist $(C_NETLIST)"; exit 1; }
	mkdir -p $(C_PROOF_DIR)
	tclsh eco/c/proof/invert_gate.tcl $(C_NETLIST) $(C_PROOF_DIR)/bad_gate.v $(C_BAD_NET) $(CELL_LIB)
	$(call c_netlist_job,$(C_PROOF_DIR)/bad_netlist,$(C_PROOF_DIR)/bad_gate.v)
	$(call c_proof_run,$(C_PROOF_DIR)/bad_netlist,1)
	$(call c_rtl_copy,$(C_BAD_WRITE_DIR),$(C_LOW_PATCH) $(C_BAD_WRITE))
	$(call c_rtl_job,$(C_PROOF_DIR)/bad_write,$(RTL_FILES),$(C_BAD_WRITE_FILES))
	$(call c_proof_run,$(C_PROOF_DIR)/bad_write,1)

# OWN MUTANTS OF THE PATCH PROVED EQUIVALENT
# Five survivors of make mutants-c are proved unobservable at the ports
# from reset: C's register port (both reset synchronizers, the bridge and
# the register file, eco/c/proof/rht_register_port.sv) against the same
# port on the mutant's RTL, with the core's inputs free and test_mode low
# (the port's RTL has no scan). The harness (rht_port_harness.sv) holds the
# assumptions: the run starts in both resets, which are free after the
# first step and act at once; pix_clk rises at least twice in every
# cfg_clk period unless the pixel reset is low in it; and the host keeps
# its command as the handshake asks. The mutant's start values are
# removed, so a register that lost its reset starts free. It compares
# reg_ack, the bridge's read capture and the register file's makings with
# their command, which give equal ports because everything else of the
# register file is reset by the pixel reset and follows these alone.
# eqcheck can't take the clock ratio. On this port it gave no answer in
# 450 s for two of them and a difference for the other three, though the
# trace it wrote for command_tag_enable_inverted shows none when replayed in
# the simulator, and without the ratio the model checker finds that mutant
# changed too. So the model checker stands in for it, as for A's mutant 94.
C_MUTANT_PROOF_DIR  ?= $(C_PROOF_DIR)/mutants
C_MUTANT_PROOF_WALL ?= 1200
C_PORT_PROOF         = eco/c/proof/port.sby
C_PORT_MUTANTS       = eco/c/mutants
C_PROVED_MUTANTS     = tag_lost_reset kept_sync_lost_reset kept_tag_lost_reset command_tag_enable_inverted \
                       command_tag_every_cycle

.PHONY: mutant-proofs-c mutant-proofs-c-bad

# $(1) folder, $(2) mutant, $(3) task (prove compares the makings, ports
# every output), $(4) the verdict that passes, PASS or FAIL. A run that
# ends in neither, out of time or broken, fails either way, and a FAIL
# counts only with the assertion that failed.
define c_mutant_proof
	@folder=$(1)/$(2); \
	rm -rf $$folder; \
	mkdir -p $$folder/rtl; \
	cp $(C_RTL_DIR)/*.sv $$folder/rtl/; \
	patch -s -p2 -d $$folder/rtl --no-backup-if-mismatch < $(C_PORT_MUTANTS)/$(2).patch \
	  || { echo "$(C_PORT_MUTANTS)/$(2).patch does not apply to C's RTL"; exit 1; }; \
	sed -e 's|@GOLDEN@|$(C_RTL_DIR)|' -e "s|@MUTANT@|$$folder/rtl|" $(C_PORT_PROOF) > $$folder/port.sby; \
	start=$$(date +%s); \
	timeout $(C_MUTANT_PROOF_WALL) $(SBY) -f -d $$folder/$(3) $$folder/port.sby $(3) > $$folder/$(3).log 2>&1; \
	verdict=$$(grep -h -o 'DONE ([A-Z]*' $$folder/$(3).log | tail -n 1 | cut -d '(' -f 2); \
	failed=$$(grep -h -o 'failed assertion .* step [0-9]*' $$folder/$(3).log | head -n 1 | sed 's/.*\(rht_port_harness.sv:[0-9]*\).* \(step [0-9]*\)/\1 at \2/'); \
	test "$$verdict" != FAIL -o -n "$$failed" || verdict="FAIL with no failed assertion"; \
	echo "$(2), $(3): $${verdict:-no verdict}$${failed:+ ($$failed)} after $$(( $$(date +%s) - start )) s" \
	  | tee -a $(1)/summary.txt; \
	test "$$verdict" = $(4) || { grep -h -e ERROR -e 'DONE' $$folder/$(3).log | tail -n 4; exit 1; }

endef

mutant-proofs-c: $(C_RTL_SUM)
	rm -rf $(C_MUTANT_PROOF_DIR)/proved
	mkdir -p $(C_MUTANT_PROOF_DIR)/proved
	@date +%s > $(C_MUTANT_PROOF_DIR)/proved/start
	$(foreach mutant,$(C_PROVED_MUTANTS),$(call c_mutant_proof,$(C_MUTANT_PROOF_DIR)/proved,$(mutant),prove,PASS))
	@echo "mutant-proofs-c: $(words $(C_PROVED_MUTANTS)) mutants proved equivalent at the register port, in $$(( $$(date +%s) - $$(cat $(C_MUTANT_PROOF_DIR)/proved/start) )) s"

# BAD INPUTS
# The same proof fails on tag_stuck_0, which the tests catch, and on
# fresh_lost_reset, whose counterexample (a held write made twice after a
# short pixel reset on C, once on the mutant) became the checker's rule on
# the bridge's request after a short pixel reset. With every output
# compared it fails on sign-off's mutant 29, which is not equivalent on C:
# reg_rdata during a write's acknowledge shows the value written instead of
# the value before it.
mutant-proofs-c-bad: $(C_RTL_SUM)
	rm -rf $(C_MUTANT_PROOF_DIR)/bad
	mkdir -p $(C_MUTANT_PROOF_DIR)/bad
	$(call c_mutant_proof,$(C_MUTANT_PROOF_DIR)/bad,tag_stuck_0,prove,FAIL)
	$(call c_mutant_proof,$(C_MUTANT_PROOF_DIR)/bad,fresh_lost_reset,prove,FAIL)
	$(call c_mutant_proof,$(C_MUTANT_PROOF_DIR)/bad,drawn_29_start_ignores_ack,ports,FAIL)

# TAG ACROSS A PIXEL-RESET ABORT
# C's register port, as in the mutant proofs, held to the interface's count
# of makings from both resets with the pixel reset free and the cfg reset
# ended after the first step (eco/c/proof/rht_tag_abort_check.sv). Every
# making is of the host's access in hand and of a request not yet taken,
# once after each pixel reset, but for the pair that a reset of under three
# cfg_clk cycles allows. reg_ack rises only after a making, before the
# reset when it rises on the reset's first two edges and after it
# otherwise, and a read returns the value of its last access. The covers
# reach that pair with and without the capture of a reloaded tag. The host
# lowers reg_req in time for the seventh edge after reg_ack rose, and in a
# second run one edge later, which the bridge's wait after an acknowledge
# allows (DR30). The bad inputs are a bridge that holds a loaded tag, and
# the bridge without its wait, which issues the acknowledged access again
# after an abort that cut its acknowledge short with the late host.
C_TAG_ABORT_DIR   ?= $(C_PROOF_DIR)/tag_abort
C_TAG_ABORT_WALL  ?= 1800
C_TAG_ABORT_DEPTH  = 90
C_TAG_ABORT_HOST   = 7
C_TAG_ABORT_LATE   = 8
C_TAG_ABORT_PROOF  = eco/c/proof/tag_abort.sby
C_TAG_ABORT_BAD    = eco/c/proof/tag_on_abort.patch
C_TAG_ABORT_NO_WAIT = d1/mutants/bridge_without_wait.patch

.PHONY: tag-abort-proof-c tag-abort-proof-c-bad

# $(1) folder, $(2) RTL folder, $(3) task, $(4) host edges, $(5) the verdict
# that passes, PASS or FAIL, $(6) the line of the assertion that must fail.
# A run that ends in neither, out of time or broken, fails either way.
define c_tag_abort_run
	@mkdir -p $(1)
	@sed -e 's|@RTL@|$(2)|' -e 's|@DEPTH@|$(C_TAG_ABORT_DEPTH)|' -e 's|@HOST_EDGES@|$(4)|' \
	  $(C_TAG_ABORT_PROOF) > $(1)/tag_abort.sby
	@start=$$(date +%s); \
	timeout $(C_TAG_ABORT_WALL) $(SBY) -f -d $(1)/$(3) $(1)/tag_abort.sby $(3) > $(1)/$(3).log 2>&1; \
	verdict=$$(grep -h -o 'DONE ([A-Z]*' $(1)/$(3).log | tail -n 1 | cut -d '(' -f 2); \
	failed=$$(grep -h -o 'failed assertion .* step [0-9]*' $(1)/$(3).log | head -n 1 \
	  | sed 's/.*\(rht_tag_abort_check.sv:[0-9]*\).* \(step [0-9]*\)/\1 at \2/'); \
	test $(3) != cover || covers=", $$(grep -c 'Reached cover statement' $(1)/$(3).log) covers reached"; \
	test "$$verdict" != FAIL -o -n "$$failed" -o $(3) = cover || verdict="FAIL with no failed assertion"; \
	echo "$(notdir $(1)), $(3), host lowering reg_req by edge $(4): $${verdict:-no verdict}$${failed:+ ($$failed)}$$covers, after $$(( $$(date +%s) - start )) s" \
	  | tee -a $(1)/summary.txt; \
	test "$$verdict" = $(5) || { grep -h -e ERROR -e 'DONE' -e 'Unreached' $(1)/$(3).log | tail -n 4; exit 1; }; \
	test -z "$(6)" || echo "$$failed" | grep -q 'rht_tag_abort_check.sv:$(6) ' \
	  || { echo "expected the assertion at line $(6) to fail"; exit 1; }
endef

# Line of the assertion that the bridge issues only for an open access
C_TAG_ABORT_ISSUE_LINE = $(shell grep -n 'assert .!issue_now' eco/c/proof/rht_tag_abort_check.sv | cut -d : -f 1)

tag-abort-proof-c: $(C_RTL_SUM)
	rm -rf $(C_TAG_ABORT_DIR)/c
	mkdir -p $(C_TAG_ABORT_DIR)/c
	@date +%s > $(C_TAG_ABORT_DIR)/c/start
	$(call c_tag_abort_run,$(C_TAG_ABORT_DIR)/c,$(C_RTL_DIR),prove,$(C_TAG_ABORT_HOST),PASS,)
	$(call c_tag_abort_run,$(C_TAG_ABORT_DIR)/c,$(C_RTL_DIR),cover,$(C_TAG_ABORT_HOST),PASS,)
	$(call c_tag_abort_run,$(C_TAG_ABORT_DIR)/c_late_host,$(C_RTL_DIR),prove,$(C_TAG_ABORT_LATE),PASS,)
	@echo "tag-abort-proof-c: PASS, every access made as the interface counts across pixel-reset aborts, in $$(( $$(date +%s) - $$(cat $(C_TAG_ABORT_DIR)/c/start) )) s"

# BAD INPUT
# A bridge that loads its tag when the request falls (on the acknowledge or
# the abort) and holds it, rather than following the kept tag while a new
# access waits. The capture of a withdrawn request after the load then
# leaves the request issued again after the reset with the kept tag.
C_TAG_ABORT_BAD_DIR = $(C_TAG_ABORT_DIR)/bad

tag-abort-proof-c-bad: $(C_RTL_SUM)
	rm -rf $(C_TAG_ABORT_BAD_DIR)
	mkdir -p $(C_TAG_ABORT_BAD_DIR)/rtl
	cp $(C_RTL_DIR)/*.sv $(C_TAG_ABORT_BAD_DIR)/rtl/
	patch -s -p2 -d $(C_TAG_ABORT_BAD_DIR)/rtl --no-backup-if-mismatch < $(C_TAG_ABORT_BAD) \
	  || { echo "$(C_TAG_ABORT_BAD) does not apply to C's RTL"; exit 1; }
	$(call c_tag_abort_run,$(C_TAG_ABORT_BAD_DIR),$(C_TAG_ABORT_BAD_DIR)/rtl,prove,$(C_TAG_ABORT_HOST),FAIL,)
	mkdir -p $(C_TAG_ABORT_BAD_DIR)/no_wait/rtl
	cp $(C_RTL_DIR)/*.sv $(C_TAG_ABORT_BAD_DIR)/no_wait/rtl/
	patch -s -p2 -d $(C_TAG_ABORT_BAD_DIR)/no_wait/rtl --no-backup-if-mismatch < $(C_TAG_ABORT_NO_WAIT) \
	  || { echo "$(C_TAG_ABORT_NO_WAIT) does not apply to C's RTL"; exit 1; }
	$(call c_tag_abort_run,$(C_TAG_ABORT_BAD_DIR)/no_wait,$(C_TAG_ABORT_BAD_DIR)/no_wait/rtl,prove,$(C_TAG_ABORT_LATE),FAIL,$(C_TAG_ABORT_ISSUE_LINE))
