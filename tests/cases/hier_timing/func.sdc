# CLOCKS
create_clock -name clk_bit -period 5.0 [get_ports clk_bit]
create_generated_clock -name clk_core -divide_by 2 -source [get_ports clk_bit] \
  [get_pins {u_clock_reset.u_core_clock_buffer.u_cell/X}]

set_clock_uncertainty -setup 0.15 [get_clocks clk_bit]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bit]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# RECORD AND RESULT PORTS
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 2.0 [get_ports rec_in]
set_input_delay {*}$core_outside -min 0.4 [get_ports rec_in]
set_output_delay {*}$core_outside -max 2.0 [get_ports res_out]
set_output_delay {*}$core_outside -min 0.4 [get_ports res_out]

# PHASE OUTPUT
set bit_outside [at_mean_arrival clk_bit]
set_output_delay {*}$bit_outside -max 1.0 [get_ports core_phase]
set_output_delay {*}$bit_outside -min 0.6 [get_ports core_phase]

# RESET
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
# Asynchronous input: bounded to one clk_bit period without a hold check
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
