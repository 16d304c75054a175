source $::env(FLOW_ROOT)/flow/scan_stitch.tcl
source $::env(ENGINE_DIR)/clock_trunks.tcl
