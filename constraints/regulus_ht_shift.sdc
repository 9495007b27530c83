# CLOCKS
# The tester drives both clock pins from one 25 MHz clock, so the two are timed together.
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 1.2 [get_clocks {pix_clk cfg_clk}]
set_clock_uncertainty -hold 0.04 [get_clocks {pix_clk cfg_clk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_transition 1.5 [current_design]

# MODE
# Test mode bypasses the reset synchronizers and holds every bank disabled. The SRAM's input
# checks apply only while A_MEN is high, so the banks' inputs go untimed in this mode.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held high for the whole shift, which also forces the clock gates open.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT DELAYS
# Every pin is driven 8 ns (20% of the period) after the tester's clock edge and strobed
# 8 ns before the next one, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set pix_reference [at_mean_arrival pix_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# SCAN PORTS
set_input_delay {*}$pix_reference -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$pix_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$pix_reference -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$pix_reference -min 0.0 [get_ports {scan_out[*]}]

# PIXEL PORTS
set pixel_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_sol pix_in_eol pix_in_sof drop_out_ready}]
set pixel_outputs [get_ports {pix_in_ready drop_out_valid drop_out_code[*] drop_out_sol drop_out_eol drop_out_sof}]
set_input_delay {*}$pix_reference -max 8.0 $pixel_inputs
set_input_delay {*}$pix_reference -min 0.0 $pixel_inputs
set_output_delay {*}$pix_reference -max 8.0 $pixel_outputs
set_output_delay {*}$pix_reference -min 0.0 $pixel_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_reference -max 8.0 $register_inputs
set_input_delay {*}$cfg_reference -min 0.0 $register_inputs
set_output_delay {*}$cfg_reference -max 8.0 $register_outputs
set_output_delay {*}$cfg_reference -min 0.0 $register_outputs

# RESETS
# Test mode takes both reset ports past their synchronizers to every register's reset pin, and
# pix_rst_n also to the register bridge's abort synchronizer. The tester holds both inactive
# while it shifts, so their paths get a bound of half the period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {pix_rst_n cfg_rst_n}]
# Held inactive for the whole shift, the resets need no hold or removal check.
set_false_path -hold -from [get_ports {pix_rst_n cfg_rst_n}]
