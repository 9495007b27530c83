# Tool commands, included by the Makefile
SYNTH   ?= gatesyn
PNR     ?= laypnr -exit
SIM     ?= poppy
EQUIV   ?= eqcheck
THREADS ?= 8

# The commands above, one word each, for scripts that must find them first
.PHONY: tool-commands
tool-commands:
	@echo $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV))

# LIBRARIES
KIT_LIBS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB  := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The line-buffer macro, which a derivative sets to its own
SYNTH_SRAM ?= RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIB    = $(KIT_LIBS)/sg13g2_sram/lib/$(SYNTH_SRAM)_slow_1p08V_125C.lib

# SOURCES
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.sv)
endif

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/regulus_ht_func.sdc

.PHONY: synth
synth: $(SYNTH_DIR)/regulus_ht.v

# A fresh checkout gives every file a new date, so synthesis follows the
# content of its inputs, summed beside its folder because the rule empties it.
SYNTH_SUM = $(SYNTH_DIR).sum

$(SYNTH_SUM): FORCE
	$(call update_sum,md5sum tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES); echo '$(RTL_FILES) $(SYNTH_SRAM)')

$(SYNTH_DIR)/regulus_ht.v: $(SYNTH_SUM)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_SRAM=$(SYNTH_SRAM) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h -e '^ERROR' -e '^Warning' -e 'FLOW-040' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/summary.txt

# EQUIVALENCE
# The netlist under test defaults to synthesis, and the Makefile points it at the layout's.
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
EQUIV_NETLIST ?= $(SYNTH_DIR)/regulus_ht.v
EQUIV_DIR     ?= build/equiv
EQUIV_WALL    ?= 1800
EQUIV_THREADS ?= 4

.PHONY: equiv
equiv: $(SYNTH_DIR)/regulus_ht.v $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top regulus_ht --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
	tclsh tools/remove_outputs.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v regulus_ht scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' \
	  -e 's|@WALL@|$(EQUIV_WALL)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml

# EQUIVALENCE OF THE B STEPPING
# B's final netlist is proved against A's under the rules of A's own proof.
# Both netlists drive scan_out, so it stays compared. The inputs are copied
# one level below the real folder, as above.
EQUIV_B_GOLDEN  ?= build/flow/6_final.v
EQUIV_B_NETLIST ?= build/flow_b/6_final.v
EQUIV_B_DIR     ?= build/equiv_b

.PHONY: equiv-b
equiv-b:
	rm -rf $(EQUIV_B_DIR)
	mkdir -p $(EQUIV_B_DIR)/in
	cp $(EQUIV_B_GOLDEN) $(EQUIV_B_DIR)/in/golden.v
	cp $(EQUIV_B_NETLIST) $(EQUIV_B_DIR)/in/netlist.v
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' \
	  -e 's|@WALL@|$(EQUIV_WALL)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  tools/equiv_netlists.yaml > $(EQUIV_B_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_B_DIR)) || exit 1; \
	start=$$(date +%s); \
	$(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h -e 'Found difference' -e 'suspect:' -e 'Verdict' run.log; \
	echo "equiv-b: $(EQUIV_B_NETLIST) against $(EQUIV_B_GOLDEN), exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# RETIMING PROOF
# The distance unit is proved from reset in both directions, so that each
# split is read once by the reference writer and once by Yosys. The select's
# moved register needs a relation that holds only outside L3, which the
# equivalence search did not find, so the model checker proves that part.
RETIME_DIR  ?= build/proof
RETIME_WALL ?= 1200
YOSYS       ?= yosys
SBY         ?= sby

RETIME_UNIT_BUILT = rtl/rht_clock_gate.sv rtl/rht_distance_unit.sv
RETIME_UNIT_SPLIT = rtl/rht_clock_gate.sv proof/rht_distance_unit_split.sv

# $(1) job, $(2) golden top, $(3) golden files, $(4) candidate top, $(5) candidate files
define retime_unit_job
	rm -rf $(RETIME_DIR)/$(1)
	mkdir -p $(RETIME_DIR)/$(1)/in
	$(SYNTH) ref --top $(2) --lib $(CELL_LIB) --findings $(RETIME_DIR)/$(1)/in/findings.txt \
	  -o $(RETIME_DIR)/$(1)/in/golden.v $(3) > $(RETIME_DIR)/$(1)/ref.log 2>&1
	$(YOSYS) -q -l $(RETIME_DIR)/$(1)/elaborate.log -p 'read_liberty -lib $(CELL_LIB); \
	  read_slang $(5) --top $(4); proc; flatten; opt_dff -nodffe -nosdff; techmap; opt_clean; \
	  write_verilog -noattr -noexpr $(RETIME_DIR)/$(1)/in/candidate.v'
	sed -e 's|@GOLDEN@|$(2)|' -e 's|@CANDIDATE@|$(4)|' -e 's|@CELL_LIB@|$(CELL_LIB)|' \
	  -e 's|@WALL@|$(RETIME_WALL)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  tools/retime_unit.yaml > $(RETIME_DIR)/$(1)/job.yaml
	cd $$(realpath $(RETIME_DIR)/$(1)) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { grep -v 'at work' run.log | tail -n 12; exit 1; }
	grep -h -o 'Verdict.*' $(RETIME_DIR)/$(1)/equiv.log
endef

.PHONY: proof-retime
proof-retime:
	$(call retime_unit_job,unit_split_built,rht_distance_unit_split,$(RETIME_UNIT_SPLIT),rht_distance_unit,$(RETIME_UNIT_BUILT))
	$(call retime_unit_job,unit_built_split,rht_distance_unit,$(RETIME_UNIT_BUILT),rht_distance_unit_split,$(RETIME_UNIT_SPLIT))
	rm -rf $(RETIME_DIR)/select_prove $(RETIME_DIR)/select_cover
	$(SBY) -f -d $(RETIME_DIR)/select_prove proof/select_boundary.sby prove > $(RETIME_DIR)/select_prove.log 2>&1 \
	  || { tail -n 12 $(RETIME_DIR)/select_prove.log; exit 1; }
	grep -h 'summary' $(RETIME_DIR)/select_prove.log
	$(SBY) -f -d $(RETIME_DIR)/select_cover proof/select_boundary.sby cover > $(RETIME_DIR)/select_cover.log 2>&1 \
	  || { tail -n 12 $(RETIME_DIR)/select_cover.log; exit 1; }
	grep -h 'summary' $(RETIME_DIR)/select_cover.log
