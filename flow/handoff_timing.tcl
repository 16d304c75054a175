foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# SIGN-OFF CONSTRAINTS
# Read as in the sign-off's sessions, from the project's root with the tree built and
# every clock propagated. The wires are read again afterwards, because a port load set
# after the first arrival request is not seen until then.
cd $::env(FLOW_ROOT)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)

# RESOLVED SDC
# at_mean_arrival has named its reference pins, so the file written here needs no helper
write_sdc -no_timestamp $::env(HANDOFF_OUT_SDC)

source $::env(FLOW_ROOT)/scripts/timing_summary.tcl
timing_summary $::env(HANDOFF_SUMMARY)
puts "handoff_timing: [file tail $::env(HANDOFF_OUT_SDC)] written"
puts [exec cat $::env(HANDOFF_SUMMARY)]
