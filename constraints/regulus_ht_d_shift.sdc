# CLOCKS
# The tester drives both clock pins from one 25 MHz clock, so the domains are timed together.
# Hold uncertainty and the edge limit are those of functional mode.
set shift_period 40.0
create_clock -name pix_clk -period $shift_period [get_ports pix_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 1.2 [get_clocks {pix_clk cfg_clk}]
set_clock_uncertainty -hold 0.06 [get_clocks {pix_clk cfg_clk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_transition 1.0 [current_design]

# MODE
# Test mode bypasses the reset synchronizers and disables every bank, and the SRAM checks its
# inputs only while A_MEN is high, so the bank inputs go untimed here. Scan enable stays high for
# the whole shift and forces the clock gates open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# BUDGET REFERENCES
# The tester drives each pin 8 ns (20% of the period) after its edge and strobes 8 ns before
# the next, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set pix_reference [at_mean_arrival pix_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# PIX_CLK: SCAN AND PIXEL PINS
set pix_in [get_ports {scan_in[*] pix_in_valid pix_in_data[*] pix_in_sol pix_in_eol pix_in_sof drop_out_ready}]
set pix_out [get_ports {scan_out[*] pix_in_ready drop_out_valid drop_out_code[*] drop_out_sol drop_out_eol drop_out_sof}]
set_input_delay {*}$pix_reference -max 8.0 $pix_in
set_input_delay {*}$pix_reference -min 0.0 $pix_in
set_output_delay {*}$pix_reference -max 8.0 $pix_out
set_output_delay {*}$pix_reference -min 0.0 $pix_out

# CFG_CLK: REGISTER PORT
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_reference -max 8.0 $register_in
set_input_delay {*}$cfg_reference -min 0.0 $register_in
set_output_delay {*}$cfg_reference -max 8.0 $register_out
set_output_delay {*}$cfg_reference -min 0.0 $register_out

# RESET PORTS
# Test mode takes both reset ports past their synchronizers to every reset pin, and pix_rst_n
# also to the bridge's abort synchronizer. The tester holds them inactive while it shifts, so
# they get half the period and no hold or removal check.
set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_ports {pix_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {pix_rst_n cfg_rst_n}]
