# Setup at the slow corner on a placed pod database, with placement parasitics.
# Usage: FLOW_ROOT=<tree> TIMING_ODB=<odb> openroad -exit -threads 4 scripts/place_timing.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(FLOW_ROOT)/flow/pod/flow.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(TIMING_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max
report_tns
foreach clock {clk_bit clk_core} {
  puts "== $clock"
  report_checks -path_delay max -path_group $clock -group_path_count 40 -endpoint_path_count 1 -format end
}

# CLOCK GATE ENABLES
# Ideal clocks hide the early gate clock, so these are read against a 1.5 ns loss
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set enables [get_pins -of_objects $gates -filter "direction == input"]
puts "== clock gate enables"
report_checks -path_delay max -to $enables -group_path_count 40 -endpoint_path_count 1 -format end

# WORST PATHS
foreach clock {clk_bit clk_core} {
  puts "== worst path $clock"
  report_checks -path_delay max -path_group $clock -fields {fanout}
}
puts "== worst enable path"
report_checks -path_delay max -to $enables -fields {fanout}
