source $::env(FLOW_ROOT)/flow/scan_stitch.tcl

# SCAN CLOCK BUFFER
# scan_clk reaches only the root muxes, which the floorplan's port buffering takes for a
# clock tree and passes by
set bterm [[ord::get_db_block] findBTerm scan_clk]
insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net [[$bterm getNet] getName] \
  -location [port_location $bterm] -buffer_name scan_clk_buffer

source $::env(ENGINE_DIR)/clock_trunks.tcl
