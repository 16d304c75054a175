source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_bit -period 5.0 [get_ports clk_bit]
create_clock -name clk_core -period 10.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.15 [get_clocks clk_bit]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bit]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# The two clocks come from separate trunks at the top, which may differ by 0.15 ns,
# and 5% OCV on their 2.4 ns of uncommon path adds 0.24 ns: 0.39 ns of trunk allowance.
# An inter-clock uncertainty takes the place of the capture clock's own, so the crossings
# carry the sum: the capture domain's uncertainty plus the 0.39 ns
set_clock_uncertainty -setup 0.69 -from [get_clocks clk_bit] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.44 -from [get_clocks clk_bit] -to [get_clocks clk_core]
set_clock_uncertainty -setup 0.54 -from [get_clocks clk_core] -to [get_clocks clk_bit]
set_clock_uncertainty -hold 0.44 -from [get_clocks clk_core] -to [get_clocks clk_bit]

# CASE ANALYSIS
# Scan shift is off in functional operation; the shift mode times the chains
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

set core_outside [at_mean_arrival clk_core]

# RECORD STREAM
set_input_delay {*}$core_outside -max 5.5 [get_ports {s_rec_tdata[*] s_rec_tvalid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {s_rec_tdata[*] s_rec_tvalid}]
set_output_delay {*}$core_outside -max 5.5 [get_ports s_rec_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_rec_tready]

# PACKET STREAM
set_input_delay {*}$core_outside -max 2.5 [get_ports pkt_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports pkt_tready]
set_output_delay {*}$core_outside -max 3.0 [get_ports {pkt_tdata[*] pkt_tlast pkt_tvalid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pkt_tdata[*] pkt_tlast pkt_tvalid}]

# CONFIGURATION BUS
set_input_delay {*}$core_outside -max 2.5 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core_outside -max 3.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# SCAN
set_input_delay {*}$core_outside -max 2.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# The resets' input delay is taken at the port, not at the mean clock arrival, because
# the bound below ignores clock latency
set_input_delay -clock clk_core 0.0 [get_ports {rst_n rst_bit_n rst_core_n}]
# Resets assert asynchronously and are released through the reset synchronizers, so
# their wires are bounded to one clk_bit period without a hold check
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n rst_bit_n rst_core_n}]
# Hold is not checked for the same reason
set_false_path -hold -from [get_ports {rst_n rst_bit_n rst_core_n}]
