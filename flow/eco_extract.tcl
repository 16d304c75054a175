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
# The rules file is nominal. The sign-off derives its slow and fast wires from it with
# the capacitance times 1.12 and 0.88 (its corners check says so), and on nominal wires
# this stage had read the pod's setup 0.25 ns and the top's read data 1 ns better than
# the sign-off did. The slow SPEF (ECO_EXTRACT_SPEF) and the fast one (the same name
# with _fast) take the same factors (ECO_CAP_SLOW, ECO_CAP_FAST), each read for its
# corner.
set cap_slow $::env(ECO_CAP_SLOW)
set cap_fast $::env(ECO_CAP_FAST)
set spef_fast [file rootname $::env(ECO_EXTRACT_SPEF)]_fast.spef
adjust_rc -cc_factor $cap_slow -gndc_factor $cap_slow
write_spef $::env(ECO_EXTRACT_SPEF)
adjust_rc -cc_factor [expr {$cap_fast / $cap_slow}] -gndc_factor [expr {$cap_fast / $cap_slow}]
write_spef $spef_fast
read_spef -corner slow $::env(ECO_EXTRACT_SPEF)
read_spef -corner fast $spef_fast
puts "eco_extract: $::env(ECO_EXTRACT_DB)"
report_worst_slack -max -digits 3
report_tns -digits 1
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
