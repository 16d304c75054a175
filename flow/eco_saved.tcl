# The routed-database ECO (eco_route.tcl) on a level's saved routed database from a run
# that did not have it as its detailed route's last step (make <level>-eco). The
# database as the router left it is kept beside it and is the input of every rerun.
source $::env(SCRIPTS_DIR)/load.tcl
set routed $::env(RESULTS_DIR)/5_2_route_routed.odb
if {![file exists $routed]} {
  file copy $::env(RESULTS_DIR)/5_2_route.odb $routed
}
load_design 5_2_route_routed.odb 5_1_grt.sdc
set eco_routed_input 1
source $::env(FLOW_ROOT)/flow/eco_route.tcl
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
