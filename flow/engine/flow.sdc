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
