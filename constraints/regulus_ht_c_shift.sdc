source constraints/regulus_ht_b_shift.sdc

# REVISION C
# Test mode takes pix_rst_n past the abort reset synchronizer to the
# bridge's new registers too, under the bound of A's shift constraints.
