source constraints/regulus_ht_func.sdc

# B STEPPING
# The reliability review raised hold uncertainty to 60 ps and tightened the
# transition limit to 1.0 ns for the B stepping. Everything else is A's.
set_clock_uncertainty -hold 0.06 [get_clocks {pix_clk cfg_clk}]
set_max_transition 1.0 [current_design]
