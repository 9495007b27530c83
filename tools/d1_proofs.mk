# PROOFS OF REVISION D1
# Included by the Makefile after d1/d1.mk
D1_PROOF_DIR  ?= build/d1_proofs
D1_PROOF_WALL ?= 600

# REGISTER PORT ACROSS RESETS
# D1's register port (eco/c/proof/rht_register_port.sv on D1's copies of
# both reset synchronizers, the bridge and the register file) from both
# resets, with both resets free after the first step, the host's command
# free and reg_req seen low before the acknowledge only with reg_ack high
# or in a cfg reset, as the interface asks (d1/proof/rht_ack_wait_check.sv).
# It must hold three checks: (a) once an edge has seen reg_ack and reg_req
# high, nothing is issued to the pixel side and the register file makes no
# access until an edge sees reg_req low, unless the two resets are in
# force at one instant; (b) an edge sees reg_ack high for a held request
# by the D1_ACK_EDGES-th cfg_clk edge after the later of its first edge and
# the last rise of a reset pin; (c) reg_ack is low while cfg_rst_n is low
# and from the third edge of a pixel reset until its abort ends. Six runs then show the cases reachable
# (d1/proof/rht_ack_wait_check.sv, REACHED CASES): an acknowledge on the
# second edge of a pixel reset, the wait held ten edges past a pixel reset
# and past a cfg reset alone, a cfg reset during the abort, the fast host of
# DR32 served, and a held request made anew after two overlapping resets.
# A run is a pass only with the verdict it must have, so a run out of time
# or broken fails either way.
D1_PORT_RTL      ?= $(D1_RTL_DIR)
D1_PORT_DIR      ?= $(D1_PROOF_DIR)/port
D1_PORT_WALL     ?= $(D1_PROOF_WALL)
D1_ACK_EDGES      = 17
D1_PORT_PROOF     = d1/proof/ack_wait.sby
D1_PORT_CASES     = 1 2 3 4 5 6

.PHONY: port-proof-d1 port-proof-d1-bad

# $(1) folder, $(2) RTL folder, $(3) defines, $(4) the verdict that passes,
# PASS or FAIL, $(5) the word reported for a FAIL. A FAIL counts only with
# the assertion that failed.
define d1_port_run
	@mkdir -p $(1)
	@sed -e 's|@RTL@|$(2)|' -e 's|@DEFINES@|$(3)|' $(D1_PORT_PROOF) > $(1)/ack_wait.sby
	@start=$$(date +%s); \
	timeout $(D1_PORT_WALL) $(SBY) -f -d $(1)/run $(1)/ack_wait.sby > $(1)/run.log 2>&1; \
	verdict=$$(grep -h -o 'DONE ([A-Z]*' $(1)/run.log | tail -n 1 | cut -d '(' -f 2); \
	failed=$$(grep -h -o 'failed assertion .* step [0-9]*' $(1)/run.log | head -n 1 \
	  | sed 's/.*\(rht_ack_wait_check.sv:[0-9]*\).* \(step [0-9]*\)/\1 at \2/'); \
	test "$$verdict" != FAIL -o -n "$$failed" || verdict="FAIL with no failed assertion"; \
	shown=$$verdict; test "$$verdict" != FAIL -o -z "$(5)" || shown="$(5)"; \
	echo "$(notdir $(1)): $${shown:-no verdict}$${failed:+ ($$failed)}, after $$(( $$(date +%s) - start )) s" \
	  | tee -a $(dir $(1))summary.txt; \
	test "$$verdict" = $(4) || { grep -h -e ERROR -e 'DONE' $(1)/run.log | tail -n 4; exit 1; }

endef

port-proof-d1: d1-rtl
	rm -rf $(D1_PORT_DIR)/d1
	mkdir -p $(D1_PORT_DIR)/d1
	@date +%s > $(D1_PORT_DIR)/d1/start
	$(call d1_port_run,$(D1_PORT_DIR)/d1/prove,$(D1_PORT_RTL),-D ACK_EDGES=$(D1_ACK_EDGES),PASS)
	$(foreach case,$(D1_PORT_CASES),$(call d1_port_run,$(D1_PORT_DIR)/d1/reach_$(case),$(D1_PORT_RTL),-D CHECKS=0 -D REACH=$(case),FAIL,reached))
	@echo "port-proof-d1: PASS, checks (a) to (c) proved with an acknowledge within $(D1_ACK_EDGES) edges, $(words $(D1_PORT_CASES)) cases reached, in $$(( $$(date +%s) - $$(cat $(D1_PORT_DIR)/d1/start) )) s"

# BAD INPUTS
# Each must fail the check named: D1's RTL without the wait (a), and (a)
# again with no cfg reset and a host that lowers reg_req by the eighth edge
# after reg_ack rose, which is DR30; copies of D1's RTL whose wait is also set when the
# abort meets DONE whatever reg_req does (DR32's hang), is not cleared by
# reg_req low, or is set on the edge on which reg_ack rises, where a cfg
# reset in that cycle leaves it set with no acknowledge seen (b); whose
# wait is cleared by the cfg reset alone (DR31) or the pixel reset alone
# (a); a bridge that takes the abort a cycle late (c). D1 itself fails (b) with one edge fewer, and
# (a) when the overlap is narrowed to both pins low at once, which leaves
# out the synchronizers' last two edges.
D1_PORT_MUTANTS = wait_on_abort:2 wait_never_cleared:2 wait_on_rise:2 wait_cfg_reset:1 wait_pixel_reset:1

# $(1) name, $(2) patch, $(3) checks
define d1_port_mutant
	rm -rf $(D1_PORT_DIR)/bad/$(1)
	mkdir -p $(D1_PORT_DIR)/bad/$(1)/rtl
	cp $(D1_PORT_RTL)/*.sv $(D1_PORT_DIR)/bad/$(1)/rtl/
	patch -s -p2 -d $(D1_PORT_DIR)/bad/$(1)/rtl --no-backup-if-mismatch < $(2) \
	  || { echo "$(2) does not apply to D1's RTL"; exit 1; }
	$(call d1_port_run,$(D1_PORT_DIR)/bad/$(1),$(D1_PORT_DIR)/bad/$(1)/rtl,-D ACK_EDGES=$(D1_ACK_EDGES) -D CHECKS=$(3),FAIL)
endef

port-proof-d1-bad: d1-rtl
	rm -rf $(D1_PORT_DIR)/bad
	mkdir -p $(D1_PORT_DIR)/bad/no_wait_rtl
	@date +%s > $(D1_PORT_DIR)/bad/start
	cp $(D1_PORT_RTL)/*.sv $(D1_PORT_DIR)/bad/no_wait_rtl/
	patch -s -p2 -d $(D1_PORT_DIR)/bad/no_wait_rtl --no-backup-if-mismatch < d1/mutants/bridge_without_wait.patch \
	  || { echo "d1/mutants/bridge_without_wait.patch does not apply to D1's RTL"; exit 1; }
	$(call d1_port_run,$(D1_PORT_DIR)/bad/no_wait,$(D1_PORT_DIR)/bad/no_wait_rtl,-D ACK_EDGES=$(D1_ACK_EDGES) -D CHECKS=1,FAIL)
	$(call d1_port_run,$(D1_PORT_DIR)/bad/no_wait_host_8,$(D1_PORT_DIR)/bad/no_wait_rtl,-D ACK_EDGES=$(D1_ACK_EDGES) -D CHECKS=1 -D PIXEL_RESET_ONLY -D HOST_EDGES=8,FAIL)
	$(foreach mutant,$(D1_PORT_MUTANTS),$(call d1_port_mutant,$(word 1,$(subst :, ,$(mutant))),d1/proof/$(word 1,$(subst :, ,$(mutant))).patch,$(word 2,$(subst :, ,$(mutant)))))
	$(call d1_port_mutant,late_abort,tests/mutants/bridge_late_abort.patch,4)
	$(call d1_port_run,$(D1_PORT_DIR)/bad/edges_$(shell expr $(D1_ACK_EDGES) - 1),$(D1_PORT_RTL),-D ACK_EDGES=$(shell expr $(D1_ACK_EDGES) - 1) -D CHECKS=2,FAIL)
	$(call d1_port_run,$(D1_PORT_DIR)/bad/overlap_at_pins,$(D1_PORT_RTL),-D ACK_EDGES=$(D1_ACK_EDGES) -D CHECKS=1 -D OVERLAP_AT_PINS,FAIL)
	@echo "port-proof-d1-bad: every bad input failed its check, in $$(( $$(date +%s) - $$(cat $(D1_PORT_DIR)/bad/start) )) s"

# NETLIST AGAINST D1'S RTL
# Set up as make proof-d does, with the stages of D1's synthesis as hints.
# Registers are matched by behaviour and need no name map. The bad input is
# D1's netlist against D1's RTL with the bridge's wait taken out.
D1_NETLIST      ?= build/flow_d1/6_final.v
D1_NO_WAIT_PATCH = d1/mutants/bridge_without_wait.patch
D1_NO_WAIT_DIR   = $(D1_PROOF_DIR)/no_wait_rtl
D1_PROOF_HINTS  ?= $(D1_SYNTH_DIR)/stages

.PHONY: proof-d1 proof-d1-bad

# $(1) folder, $(2) netlist, $(3) RTL files of the reference
define d1_netlist_job
	test -f $(2) || { echo "no netlist $(2)"; exit 1; }
	test -d $(D1_PROOF_HINTS) || { echo "no hints $(D1_PROOF_HINTS)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --threads $(D_PROOF_THREADS) --top regulus_ht --lib $(CELL_LIB) --lib $(D_SRAM_LIB) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(3) \
	  > $(1)/ref.log 2>&1 || { tail -n 12 $(1)/ref.log; exit 1; }
	tclsh tools/remove_outputs.tcl $(2) $(1)/in/netlist.v regulus_ht scan_out
	cp -r $(D1_PROOF_HINTS) $(1)/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(D_SRAM_LIB)|' \
	  -e 's|@WALL@|$(D_PROOF_WALL)|' -e 's|@THREADS@|$(D_PROOF_THREADS)|' \
	  tools/equiv.yaml > $(1)/job.yaml
endef

proof-d1: d1-rtl synth-d1
	$(call d1_netlist_job,$(D1_PROOF_DIR)/netlist,$(D1_NETLIST),$(D1_RTL_FILES))
	$(call d_proof_run,$(D1_PROOF_DIR)/netlist,0,4)

proof-d1-bad: d1-rtl synth-d1
	rm -rf $(D1_NO_WAIT_DIR)
	mkdir -p $(D1_NO_WAIT_DIR)
	cp $(D1_RTL_FILES) $(D1_NO_WAIT_DIR)/
	patch -s -p2 -d $(D1_NO_WAIT_DIR) --no-backup-if-mismatch < $(D1_NO_WAIT_PATCH) \
	  || { echo "$(D1_NO_WAIT_PATCH) does not apply to D1's RTL"; exit 1; }
	$(call d1_netlist_job,$(D1_PROOF_DIR)/bad_netlist,$(D1_NETLIST),$(patsubst $(D1_RTL_DIR)/%,$(D1_NO_WAIT_DIR)/%,$(D1_RTL_FILES)))
	$(call d_proof_run,$(D1_PROOF_DIR)/bad_netlist,1)
	@echo "proof-d1-bad: $(D1_NETLIST) differs from D1's RTL without the wait"
