# The tree builder fails on a clock defined on a flop's own output: the divided clocks
# stand on the buffers behind the divider flops (constraints/decode_engine.func.sdc)
set ::divided_clocks_at_buffers 1
source $::env(FLOW_ROOT)/constraints/decode_engine.func.sdc

# SCAN
# The flow leaves scan_en free, so that repair sees the shift paths through the
# functional clocks
unset_case_analysis [get_ports scan_en]
# scan_en is static in both modes, so its tree is built for slew and fanout alone
set_false_path -from [get_ports scan_en]

# TEST MODE
# test_mode is held in both modes, so its net reaches repair only when left free here. It
# spans the die to the four pods and the root muxes, and missed the slew limit by 2 ns
# when it was held.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# HOLD INTO CLK_CFG
# With the slow and fast corners in one session, as in the flow's repairs, OpenSTA gives
# clk_cfg the slow corner's latency up to its divider at the fast corner too, so hold into
# its registers and ports reads about 0.8 ns worse than with the fast corner alone, as the
# sign-off times it (on the factored-wire ECO run's database: -0.300 ns against +0.512 ns
# from clk_core into the AXI4-Lite read data, -0.324 ns against +0.200 ns at
# s_axil_wready; clk_core into clk_core read alike, 0.051 ns). The flow repairs no hold
# into clk_cfg, whose delay gates cost the read data its setup; the routed-database ECO
# repairs it from sessions with the fast corner alone (flow/eco_hold_list.tcl).
set_false_path -hold -to [get_clocks clk_cfg]
