source $::env(ENGINE_DIR)/pod_antennas.tcl
source $::env(FASTROUTE_TCL)
