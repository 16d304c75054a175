source /opt/signoff/sdc.tcl

# CLOCKS
# In shift mode the top's clock muxes put scan_clk on both clock ports
create_clock -name scan_clk -period 40.0 [get_ports {clk_bit clk_core}]

set_clock_uncertainty -setup 0.60 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# CASE ANALYSIS
# Shift mode is defined by test_mode and scan_en both high
set_case_analysis 1 [get_ports test_mode]
# Chains shift on every scan_clk edge
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

set scan_outside [at_mean_arrival scan_clk]

# SCAN CHAINS
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set_input_delay {*}$scan_outside -max 10.0 [get_ports {s_rec_tdata[*] s_rec_tvalid pkt_tready cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {s_rec_tdata[*] s_rec_tvalid pkt_tready cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {s_rec_tready pkt_tdata[*] pkt_tlast pkt_tvalid cfg_ack cfg_rdata[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {s_rec_tready pkt_tdata[*] pkt_tlast pkt_tvalid cfg_ack cfg_rdata[*]}]

# RESETS
# Taken at the port, because the bound below ignores clock latency
set_input_delay -clock scan_clk 0.0 [get_ports {rst_n rst_bit_n rst_core_n}]
# Resets assert asynchronously and are released through the reset synchronizers, so
# their wires are bounded to one clk_bit period without a hold check
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n rst_bit_n rst_core_n}]
# Hold is not checked for the same reason
set_false_path -hold -from [get_ports {rst_n rst_bit_n rst_core_n}]
