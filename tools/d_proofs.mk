# PROOFS OF DERIVATIVE D
# Included by the Makefile after d/d.mk
D_NETLIST       ?= build/flow_d/6_final.v
D_PROOF_DIR     ?= build/d_proofs
D_PROOF_WALL    ?= 1800
D_PROOF_THREADS ?= 4
D_PROOF_BOX      = rht_line_buffer
D_SRAM_LIB       = $(KIT_LIBS)/sg13g2_sram/lib/$(D_SRAM)_slow_1p08V_125C.lib
D_BAD_APPLY      = d/proof/apply_decode.patch
D_BAD_NET       ?= u_regs.staging_locked

.PHONY: proof-d-c proof-d proof-d-bad

# $(1) folder with job.yaml and in/, $(2) the exit status that passes, $(3)
# the boxes that a pass must have compared. Only an answer counts, so a run
# out of budget or refused fails either way. A verdict may go on to name
# the netlist's cells that only load a net (antenna diodes), which the
# checker lets off; they are printed with the verdict.
define d_proof_run
	@cd $$(realpath $(1)) || exit 1; \
	start=$$(date +%s); \
	$(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h -e 'Found difference' -e 'suspect:' -e 'Verdict' run.log; \
	echo "$(notdir $(1)): exit $$status after $$seconds s" | tee result.txt; \
	test $$status -eq $(2) || { grep -v 'at work' run.log | tail -n 12; exit 1; }; \
	if [ $(2) -eq 0 ]; then \
	  grep -q -E 'Verdict: EQUIVALENT.*compared at their pins alone: $(3)(; cells of the candidate that only load a net let off: [0-9]+)?$$' run.log \
	    || { echo "$(notdir $(1)): not $(3) boxes compared"; exit 1; }; \
	else \
	  grep -q 'Found difference for' run.log; \
	fi
endef

# D AGAINST C WITH THE LINE BUFFER AS A BOX
# The golden's reader writes the line buffer's ports as a stub, which the
# candidate reads in place of its own line buffer. scan_en is left free,
# so test mode is covered as well.
# $(1) folder, $(2) golden files, $(3) candidate files
define d_box_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --threads $(D_PROOF_THREADS) --top regulus_ht --lib $(CELL_LIB) --blackbox $(D_PROOF_BOX) \
	  --findings $(1)/in/findings.txt -o $(1)/in/golden.v $(2) > $(1)/ref.log 2>&1 \
	  || { tail -n 12 $(1)/ref.log; exit 1; }
	grep -v 'generated-by' $(1)/in/golden.v.boxes > $(1)/box_ports.v
	$(YOSYS) -q -l $(1)/elaborate.log -p 'read_liberty -lib $(CELL_LIB); read_verilog $(1)/in/golden.v.boxes; \
	  read_slang $(filter-out %/$(D_PROOF_BOX).sv,$(3)) --top regulus_ht --threads $(D_PROOF_THREADS); \
	  proc; flatten; opt_dff -nodffe -nosdff; techmap; setundef -zero; opt_clean; \
	  write_verilog -noattr -noexpr $(1)/in/candidate.v'
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@WALL@|$(D_PROOF_WALL)|' -e 's|@THREADS@|$(D_PROOF_THREADS)|' \
	  tools/equiv_d_rtl.yaml > $(1)/job.yaml
endef

# Both ways, so that each side is read once by each reader, and the two
# stubs are compared, since a port that changed width would still connect.
proof-d-c: $(C_RTL_SUM) $(D_RTL_SUM)
	$(call d_box_job,$(D_PROOF_DIR)/box_c_d,$(C_RTL_FILES),$(D_RTL_FILES))
	$(call d_proof_run,$(D_PROOF_DIR)/box_c_d,0,1)
	$(call d_box_job,$(D_PROOF_DIR)/box_d_c,$(D_RTL_FILES),$(C_RTL_FILES))
	$(call d_proof_run,$(D_PROOF_DIR)/box_d_c,0,1)
	diff $(D_PROOF_DIR)/box_c_d/box_ports.v $(D_PROOF_DIR)/box_d_c/box_ports.v
	@echo "$(D_PROOF_BOX): the same ports in C and D"

# NETLIST AGAINST D'S RTL
# Set up as make equiv does, with D's macro and the stages of D's synthesis
# as hints. $(1) folder, $(2) netlist
define d_netlist_job
	test -f $(2) || { echo "no netlist $(2)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --threads $(D_PROOF_THREADS) --top regulus_ht --lib $(CELL_LIB) --lib $(D_SRAM_LIB) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(D_RTL_FILES) \
	  > $(1)/ref.log 2>&1 || { tail -n 12 $(1)/ref.log; exit 1; }
	tclsh tools/remove_outputs.tcl $(2) $(1)/in/netlist.v regulus_ht scan_out
	cp -r $(D_SYNTH_DIR)/stages $(1)/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(D_SRAM_LIB)|' \
	  -e 's|@WALL@|$(D_PROOF_WALL)|' -e 's|@THREADS@|$(D_PROOF_THREADS)|' \
	  tools/equiv.yaml > $(1)/job.yaml
endef

proof-d: $(D_RTL_SUM) synth-d
	$(call d_netlist_job,$(D_PROOF_DIR)/netlist,$(D_NETLIST))
	$(call d_proof_run,$(D_PROOF_DIR)/netlist,0,4)

# BAD INPUTS
# A copy of D's RTL whose register file also applies on writes to 0x81,
# and a copy of the netlist with one gate inverted, found as a reader of
# D_BAD_NET. That net is in the register file, because a gate inverted in
# the line buffer differs only once a configured page reaches the banks,
# and the checker found no such run within its budget.
D_BAD_APPLY_DIR   = $(D_PROOF_DIR)/bad_apply_rtl
D_BAD_APPLY_FILES = $(patsubst $(D_RTL_DIR)/%,$(D_BAD_APPLY_DIR)/rtl/%,$(D_RTL_FILES))

proof-d-bad: $(C_RTL_SUM) $(D_RTL_SUM) synth-d
	test -f $(D_NETLIST) || { echo "no netlist $(D_NETLIST)"; exit 1; }
	rm -rf $(D_BAD_APPLY_DIR)
	mkdir -p $(D_BAD_APPLY_DIR)/rtl
	cp $(D_RTL_FILES) $(D_BAD_APPLY_DIR)/rtl/
	patch -s -p2 -d $(D_BAD_APPLY_DIR)/rtl --no-backup-if-mismatch < $(D_BAD_APPLY) \
	  || { echo "$(D_BAD_APPLY) does not apply to D's RTL"; exit 1; }
	$(call d_box_job,$(D_PROOF_DIR)/bad_apply,$(C_RTL_FILES),$(D_BAD_APPLY_FILES))
	$(call d_proof_run,$(D_PROOF_DIR)/bad_apply,1)
	tclsh eco/c/proof/invert_gate.tcl $(D_NETLIST) $(D_PROOF_DIR)/bad_gate.v $(D_BAD_NET) $(CELL_LIB)
	$(call d_netlist_job,$(D_PROOF_DIR)/bad_netlist,$(D_PROOF_DIR)/bad_gate.v)
	$(call d_proof_run,$(D_PROOF_DIR)/bad_netlist,1)
	@echo "proof-d-bad: both proofs failed on their bad inputs"
