# Tool commands, included by the Makefile
SYNTH   ?= gatesyn
PNR     ?= laypnr -exit
SIM     ?= poppy
EQUIV   ?= eqcheck
THREADS ?= 8

# LIBRARIES
KIT_LIBS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB  := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB  := $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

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

$(SYNTH_DIR)/regulus_ht.v: tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) $(wildcard design.json)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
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
