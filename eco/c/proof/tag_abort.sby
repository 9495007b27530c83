[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth @DEPTH@
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang rht_sync.sv rht_reset_sync.sv rht_regs.sv rht_reg_bridge.sv sg13g2_mux2_1.sv rht_register_port.sv --top rht_register_port
hierarchy -top rht_register_port
proc
flatten
expose rht_register_port/rst_n rht_register_port/xfer_req rht_register_port/xfer_tag
expose rht_register_port/u_regs.start rht_register_port/u_regs.access rht_register_port/u_regs.write_access rht_register_port/u_regs.repeat_access
expose rht_register_port/u_regs.command_we rht_register_port/u_regs.command_addr rht_register_port/u_regs.command_wdata rht_register_port/u_regs.read_value
rename rht_register_port checked_port
prove: read_verilog -D HOST_EDGES=@HOST_EDGES@ -formal -sv rht_tag_abort_check.sv
cover: read_verilog -D HOST_EDGES=@HOST_EDGES@ -D COVER -formal -sv rht_tag_abort_check.sv
prep -top rht_tag_abort_check

[files]
# Paths are taken from the top of the repository, where make runs.
@RTL@/rht_sync.sv
@RTL@/rht_reset_sync.sv
@RTL@/rht_regs.sv
@RTL@/rht_reg_bridge.sv
tests/mutants/sg13g2_mux2_1.sv
eco/c/proof/rht_register_port.sv
eco/c/proof/rht_tag_abort_check.sv
