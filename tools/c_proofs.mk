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
