# CLOCKS
create_clock -name clk_bit -period 5.0 [get_ports clk_bit]

# The divided clocks are defined on the divider flops' outputs, so that the sign-off's
# port budgets and port skew take the two flops for dividers, not for sinks of clk_bit
# (counted as sinks, their early clock pins drew the clk_bit registers' mean 1.1 ns
# before the phase port flops). The tree builder fails on a clock defined on a flop's
# own output, so the flow's constraints (flow/engine/flow.sdc, which sets
# ::divided_clocks_at_buffers) define them on the buffers behind the flops: the same
# clocks, named one cell later. The routed-database ECO reads them as defined here. Their -source is the clk_bit port: with the flops' clock
# pins as source, OpenSTA's check_setup never ends.
if {[info exists ::divided_clocks_at_buffers] && $::divided_clocks_at_buffers} {
  set core_divided [get_pins {u_clock_reset.u_core_clock_buffer.u_cell/X}]
  set cfg_divided [get_pins {u_clock_reset.u_cfg_clock_buffer.u_cell/X}]
} else {
  set core_divided [get_pins {u_clock_reset.core_divider_q$_DFF_PN0_/Q}]
  set cfg_divided [get_pins {u_clock_reset.cfg_divider_q$_DFF_PN0_/Q}]
}
create_generated_clock -name clk_core -divide_by 2 -source [get_ports clk_bit] $core_divided
create_generated_clock -name clk_cfg -divide_by 4 -source [get_ports clk_bit] $cfg_divided

set_clock_uncertainty -setup 0.15 [get_clocks clk_bit]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bit]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.60 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# MODE
# Functional mode: the root muxes pass the functional clocks and scan is idle.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# scan_clk toggles only with test_mode = 1 and is held low here.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# RECORD STREAMS
set core_outside [at_mean_arrival clk_core]
set record_inputs [get_ports {s_rec*_tdata* s_rec*_tvalid}]
set record_outputs [get_ports {s_rec*_tready}]
set_input_delay {*}$core_outside -max 4.5 $record_inputs
set_input_delay {*}$core_outside -min 0.0 $record_inputs
set_output_delay {*}$core_outside -max 4.5 $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs

# RESULT STREAM AND TRIGGERS
set result_outputs [get_ports {m_res_tdata* m_res_tuser* m_res_tlast m_res_tvalid}]
set_input_delay {*}$core_outside -max 5.0 [get_ports m_res_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_res_tready]
set_output_delay {*}$core_outside -max 5.0 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs
set_output_delay {*}$core_outside -max 5.5 [get_ports trigger*]
set_output_delay {*}$core_outside -min 0.0 [get_ports trigger*]

# AXI4-LITE
set cfg_outside [at_mean_arrival clk_cfg]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$cfg_outside -max 8.0 $axil_inputs
set_input_delay {*}$cfg_outside -min 0.0 $axil_inputs
set_output_delay {*}$cfg_outside -max 8.0 $axil_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axil_outputs

# PHASE OUTPUTS
# The neighbours sample the phases with their own copy of clk_bit: half a period is
# left to them, since no budget for these two ports is set.
set bit_outside [at_mean_arrival clk_bit]
set_output_delay {*}$bit_outside -max 2.5 [get_ports {core_phase cfg_phase}]
set_output_delay {*}$bit_outside -min 0.0 [get_ports {core_phase cfg_phase}]

# SCAN PORTS
# Nothing outside uses the chains' ends in functional mode, so the outside keeps only
# 1 ns of the clk_core period.
set_input_delay {*}$core_outside -max 1.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# RESETS
set reset_ports [get_ports {rst_n rst_bit_n rst_core_n rst_cfg_n}]
# Taken at the port, because the bound below ignores clock latency
set_input_delay -clock clk_core 0.0 $reset_ports
# Asynchronous inputs: assertion must reach every synchronizer and every pod within
# one clk_bit period, whatever the clock latency.
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
# No hold check on the resets, for the same reason.
set_false_path -hold -from $reset_ports
