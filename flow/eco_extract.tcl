# Extracted parasitics (OpenRCX) of a routed database in a session of its own, with the
# worst slacks on them. The ECO stage reads the SPEF of the database that it starts
# from (ECO_SPEF) and never extracts itself: the router could not route its changes in
# a session that had run the extraction (DRT-1010 on wires that it read back, or a
# crash in pin access; runs/eco_pass.rst). Run once more on the ECO's result, it gives
# the stage's figures after routing.
#   ECO_EXTRACT_DB    the database, under RESULTS_DIR
#   ECO_EXTRACT_SPEF  the SPEF to write
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_DB) 5_1_grt.sdc
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
read_spef $::env(ECO_EXTRACT_SPEF)
puts "eco_extract: $::env(ECO_EXTRACT_DB)"
report_worst_slack -max -digits 3
report_tns -digits 1
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
