[tasks]
prove
ports

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang golden/rht_sync.sv golden/rht_reset_sync.sv golden/rht_regs.sv golden/rht_reg_bridge.sv sg13g2_mux2_1.sv rht_register_port.sv --top rht_register_port
hierarchy -top rht_register_port
proc
flatten
expose rht_register_port/u_reg_bridge.ack_seen rht_register_port/u_regs.access rht_register_port/u_regs.write_access rht_register_port/u_regs.command_we rht_register_port/u_regs.command_addr rht_register_port/u_regs.command_wdata
design -stash golden
read_slang mutant/rht_sync.sv mutant/rht_reset_sync.sv mutant/rht_regs.sv mutant/rht_reg_bridge.sv sg13g2_mux2_1.sv rht_register_port.sv --top rht_register_port
hierarchy -top rht_register_port
proc
flatten
setattr -unset init w:*
expose rht_register_port/u_reg_bridge.ack_seen rht_register_port/u_regs.access rht_register_port/u_regs.write_access rht_register_port/u_regs.command_we rht_register_port/u_regs.command_addr rht_register_port/u_regs.command_wdata
design -stash mutant
design -copy-from golden -as golden_port rht_register_port
design -copy-from mutant -as mutant_port rht_register_port
prove: read_verilog -formal -sv rht_port_harness.sv
ports: read_verilog -D PORTS -formal -sv rht_port_harness.sv
prep -top rht_port_harness

[files]
# Paths are taken from the top of the repository, where make runs. The
# changed copy's start values are removed above, so that a register that
# lost its reset starts free.
golden/rht_sync.sv @GOLDEN@/rht_sync.sv
golden/rht_reset_sync.sv @GOLDEN@/rht_reset_sync.sv
golden/rht_regs.sv @GOLDEN@/rht_regs.sv
golden/rht_reg_bridge.sv @GOLDEN@/rht_reg_bridge.sv
mutant/rht_sync.sv @MUTANT@/rht_sync.sv
mutant/rht_reset_sync.sv @MUTANT@/rht_reset_sync.sv
mutant/rht_regs.sv @MUTANT@/rht_regs.sv
mutant/rht_reg_bridge.sv @MUTANT@/rht_reg_bridge.sv
tests/mutants/sg13g2_mux2_1.sv
eco/c/proof/rht_register_port.sv
eco/c/proof/rht_port_harness.sv
