# CLOCKS
# In shift mode the three root muxes select scan_clk, so it alone clocks every flop.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.60 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode: the root muxes pass scan_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# clk_bit reaches nothing but the bit-clock mux, which test_mode closes: it counts as static.
set_case_analysis 0 [get_ports clk_bit]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester drives and strobes every other data port on scan_clk while it shifts,
# with the same quarter of a period as the scan ports.
set data_inputs [get_ports {s_rec*_tdata* s_rec*_tvalid m_res_tready s_axil_awaddr* s_axil_awvalid
                            s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr*
                            s_axil_arvalid s_axil_rready}]
set data_outputs [get_ports {s_rec*_tready m_res_tdata* m_res_tuser* m_res_tlast m_res_tvalid trigger*
                             s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                             s_axil_rdata* s_axil_rresp* s_axil_rvalid core_phase cfg_phase}]
set_input_delay {*}$scan_outside -max 10.0 $data_inputs
set_input_delay {*}$scan_outside -min 0.0 $data_inputs
set_output_delay {*}$scan_outside -max 10.0 $data_outputs
set_output_delay {*}$scan_outside -min 0.0 $data_outputs

# RESETS
set reset_ports [get_ports {rst_n rst_bit_n rst_core_n rst_cfg_n}]
# Taken at the port, because the bound below ignores clock latency
set_input_delay -clock scan_clk 0.0 $reset_ports
# Asynchronous inputs: the same bound as in functional mode, whatever the clock latency.
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
# No hold check on the resets, for the same reason.
set_false_path -hold -from $reset_ports
