# Hold endpoints of a saved routed database under the ECO's hold margin, judged in a
# session with the fast corner alone (make <level>-eco), one
# session for each mode's constraints, as the sign-off times each corner and mode. With
# the slow and fast corners in one session, as in the ECO's own, OpenSTA gives a divided
# clock the slow corner's latency up to its divider at the fast corner too: on the top,
# hold into clk_cfg read 0.8 ns worse there than with the fast corner alone. The ECO's
# hold step (flow/eco_route.tcl) takes its endpoints and their hold slack from this list.
# The session loads the fast corner's libraries alone, whatever CORNERS the level sets.
#   ECO_HOLD_DB      the database, under RESULTS_DIR
#   ECO_HOLD_SPEF    its extracted wires at the fast corner (flow/eco_extract.tcl)
#   ECO_HOLD_SDC     the constraints of one mode, read alone
#   ECO_HOLD_LIST    the list, to which a line '<endpoint> <slack> <mode>' is added for
#                    each endpoint under ECO_HOLD_MARGIN
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) fast
foreach name {ECO_HOLD_DB ECO_HOLD_SPEF ECO_HOLD_SDC ECO_HOLD_LIST ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_hold_list: $name is not set"
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_HOLD_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {![file exists $::env(ECO_HOLD_SPEF)]} {
  error "eco_hold_list: no fast-corner parasitics ($::env(ECO_HOLD_SPEF))"
}
read_spef -corner fast $::env(ECO_HOLD_SPEF)

set mode [file rootname [file tail $::env(ECO_HOLD_SDC)]]
set count 0
set out [open $::env(ECO_HOLD_LIST) a]
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
  puts $out [format "%s %.4f %s" [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack] $mode]
  incr count
}
close $out
puts "eco_hold_list: $::env(ECO_HOLD_DB), $mode, fast corner alone: $count endpoints under\
  $::env(ECO_HOLD_MARGIN) ns"
report_worst_slack -min -digits 3
