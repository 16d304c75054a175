# The routed-database ECO (eco_route.tcl) on a level's saved routed database
# (make <level>-eco). The database as the router left it, 5_2_route_routed.odb, is kept
# and is the first round's input in every rerun (ECO_INPUT); ECO_SPEF holds the input's
# extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set eco_routed_input 1
source $::env(FLOW_ROOT)/flow/eco_route.tcl
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
