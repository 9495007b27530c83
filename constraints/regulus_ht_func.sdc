# CLOCKS
create_clock -name pix_clk -period 8.695 [get_ports pix_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.261 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.04 [get_clocks {pix_clk cfg_clk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_transition 1.5 [current_design]

# MODE
# The scan controls are tied off by the chip in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift, which also opens the clock gates to their functional enables.
# The library's checks at the scan data pins carry no condition, so the timer checks them anyway.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT DELAYS
# Budgets count from the mean clock arrival at the registers, which at_mean_arrival finds once
# the clock tree is built.
source /opt/signoff/sdc.tcl
set pix_reference [at_mean_arrival pix_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# PIXEL INPUT
set pixel_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_sol pix_in_eol pix_in_sof}]
set_input_delay {*}$pix_reference -max 3.5 $pixel_inputs
set_input_delay {*}$pix_reference -min 0.0 $pixel_inputs
set_output_delay {*}$pix_reference -max 3.5 [get_ports pix_in_ready]
set_output_delay {*}$pix_reference -min 0.0 [get_ports pix_in_ready]

# DROP OUTPUT
set drop_outputs [get_ports {drop_out_valid drop_out_code[*] drop_out_sol drop_out_eol drop_out_sof}]
set_output_delay {*}$pix_reference -max 3.9 $drop_outputs
set_output_delay {*}$pix_reference -min 0.0 $drop_outputs
set_input_delay {*}$pix_reference -max 3.9 [get_ports drop_out_ready]
set_input_delay {*}$pix_reference -min 0.0 [get_ports drop_out_ready]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_reference -max 10.0 $register_inputs
set_input_delay {*}$cfg_reference -min 0.0 $register_inputs
set_output_delay {*}$cfg_reference -max 10.0 $register_outputs
set_output_delay {*}$cfg_reference -min 0.0 $register_outputs

# SCAN PORTS
# The chip leaves the scan pins idle in functional mode. The inputs keep the shift budget of
# 20% of the period, here on the pixel clock.
set_input_delay {*}$pix_reference -max 1.74 [get_ports {scan_in[*]}]
set_input_delay {*}$pix_reference -min 0.0 [get_ports {scan_in[*]}]
# Stitching by location decides which chain ends on the cfg_clk registers, so all four outputs
# get a bound of one pixel clock period and no clock, which keeps them out of the crossings.
set_max_delay 8.695 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# The outputs are idle in this mode, and shift mode checks their hold against the tester.
set_false_path -hold -to [get_ports {scan_out[*]}]

# RESETS
# Both resets assert asynchronously and are released through their synchronizers. The port
# paths end at the synchronizers' reset pins and at their test-mode bypass inputs, which are
# unused here, and get a bound of one pixel clock period for the assertion.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {pix_rst_n cfg_rst_n}]
# The ports are asynchronous to both clocks and the synchronizers take up their release, so the
# port paths get no hold or removal check.
set_false_path -hold -from [get_ports {pix_rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# The register handshake crosses through two-flop synchronizers. Its request, address and write
# data reach the pixel side on these paths, with the data held while the request is up, and are
# bounded by one pixel clock period so that they settle well before they are used.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
# The acknowledge and the held read data come back on these paths, under the same bound. So
# does the first scan chain's step from its lockup latch into the register bridge, because the
# scan data pins are checked in this mode too. That step carries nothing while scan_en is low,
# and shift mode times it with both clocks from the tester.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
# The clocks are unrelated, and the synchronizers and the held data make any phase safe, so no
# hold check applies.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
# No hold check for the way back either, the idle scan step included.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
