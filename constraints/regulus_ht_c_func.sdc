source constraints/regulus_ht_b_func.sdc

# REVISION C
# The access tag reaches the pixel side with the address and is held with
# it, and the register file's kept tag returns to the bridge through a
# two-flop synchronizer. Both are covered by the crossing bounds of A's
# constraints. The bridge's new registers are reset by the abort reset
# synchronizer in the cfg_clk domain and are timed like its other registers.
