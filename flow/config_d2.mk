# REVISION D2
# D's stages and settings with D2's netlist, unless set again below.
include flow/config_d.mk

CHECK_DESIGN := design_d2.json
RTL_FILES    := $(shell python3 -c 'import json; print(*json.load(open("$(CHECK_DESIGN)"))["files"])')
SYNTH_DIR    := build/synth_d2

# DESIGN
export RESULTS_DIR = build/flow_d2

# PINS
# The pin placer follows the netlist, so D2 takes every pin's layer and box
# from D's floorplan
export PIN_LAYOUT = build/flow_d/2_3_pins.def

# PLACEMENT
# The register file's gates stand among the registers that they clock
export GATE_AT_CENTROID = u_regs.*u_gate

# REPORTS
CHECKS_DIR          = build/checks_d2
PATH_GROUPS_SIGNOFF = build/signoff/regulus_ht_d2
CLOCK_SPEF_DIR      = build/signoff/regulus_ht_d2/parasitics

# PROOF, PICTURE AND HAND-OFF
EQUIV_DIR      = build/equiv_d2
ROUTED_PICTURE = runs/routed_d2.png
HANDOFF        = build/handoff_d2
SIGNOFF_TOML   = signoff/regulus_ht_d2.toml
