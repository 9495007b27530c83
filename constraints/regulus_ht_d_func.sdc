# CLOCKS
# D keeps A's clocks and is built to the reliability limits from the start: 60 ps of hold
# uncertainty everywhere and edges of 1.0 ns at most. Setup uncertainty is 3% of each period.
set pix_period 8.695
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.261 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.06 [get_clocks {pix_clk cfg_clk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_transition 1.0 [current_design]

# MODE
# The chip ties the scan controls off in functional operation, and scan_en low also opens the
# clock gates to their own enables. The library's checks at the scan data pins carry no
# condition, so the timer still checks them.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# BUDGET REFERENCES
# The neighbours' delays count from the mean clock arrival at the registers once the tree is
# built.
source /opt/signoff/sdc.tcl
set pix_reference [at_mean_arrival pix_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# PIX_CLK: PIXEL STREAM IN
set pixel_in [get_ports {pix_in_valid pix_in_data[*] pix_in_sol pix_in_eol pix_in_sof}]
set_input_delay {*}$pix_reference -max 3.5 $pixel_in
set_input_delay {*}$pix_reference -min 0.0 $pixel_in
set_output_delay {*}$pix_reference -max 3.5 [get_ports pix_in_ready]
set_output_delay {*}$pix_reference -min 0.0 [get_ports pix_in_ready]

# PIX_CLK: DROP STREAM OUT
set drop_out [get_ports {drop_out_valid drop_out_code[*] drop_out_sol drop_out_eol drop_out_sof}]
set_output_delay {*}$pix_reference -max 3.9 $drop_out
set_output_delay {*}$pix_reference -min 0.0 $drop_out
set_input_delay {*}$pix_reference -max 3.9 [get_ports drop_out_ready]
set_input_delay {*}$pix_reference -min 0.0 [get_ports drop_out_ready]

# PIX_CLK: SCAN PINS
# Idle in this mode. The inputs keep the shift budget of 20% of the period.
set_input_delay {*}$pix_reference -max 1.74 [get_ports {scan_in[*]}]
set_input_delay {*}$pix_reference -min 0.0 [get_ports {scan_in[*]}]
# Which chain ends on cfg_clk registers follows the stitching, so every scan output is bounded
# by one pixel period without a clock, which keeps it out of the crossings. Shift mode checks
# its hold against the tester.
set_max_delay $pix_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# CFG_CLK: REGISTER PORT
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_reference -max 10.0 $register_in
set_input_delay {*}$cfg_reference -min 0.0 $register_in
set_output_delay {*}$cfg_reference -max 10.0 $register_out
set_output_delay {*}$cfg_reference -min 0.0 $register_out

# RESET PORTS
# Both resets assert asynchronously and release through their synchronizers. The port paths end
# at the synchronizers' reset pins and their unused test-mode bypass, and the assertion gets one
# pixel period. Release is taken up by the synchronizers, so the ports get no hold or removal check.
set_max_delay $pix_period -ignore_clock_latency -from [get_ports {pix_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {pix_rst_n cfg_rst_n}]

# PIX_CLK AND CFG_CLK CROSSINGS
# The register handshake crosses through two-flop synchronizers, and the address, write data and
# read data are held while their request or acknowledge is up. Each direction is bounded by one
# pixel period so that the held data settles well before it is used. The first scan chain's step
# from its lockup latch into the bridge falls under the second bound, since the scan data pins
# are checked here too. It carries nothing while scan_en is low, and shift mode times it.
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
# The clocks are unrelated and the synchronizers make any phase safe, so neither direction
# has a hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks cfg_clk]

# REGISTER TAG
# The access tag reaches the pixel side with the address and is held with it, and the register
# file's kept tag returns to the bridge through a two-flop synchronizer, so both fall under the
# crossing bounds above.
