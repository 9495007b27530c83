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
# 20% of the period, here on the pixel clock. A chain may end on a cfg_clk register, so the
# outputs get a bound of one pixel clock period and no clock, which keeps them out of the
# crossings.
set_input_delay {*}$pix_reference -max 1.74 [get_ports {scan_in[*]}]
set_input_delay {*}$pix_reference -min 0.0 [get_ports {scan_in[*]}]
set_max_delay 8.695 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# RESETS
# Both resets assert asynchronously and are released through their synchronizers, so their
# port paths get a bound of one pixel clock period for the assertion and no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {pix_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {pix_rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# The register handshake crosses through two-flop synchronizers, and its address, data and
# read data are held while the request or acknowledge is up. Every path between the clocks
# is bounded by one pixel clock period so that the held data settle well before they are used.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
