# Antenna repair with a margin once routed globally. The flow's own repair here has no
# margin, and the pod's detailed route of the third pass still found 36 antenna
# violations; each antenna round after detailed routing redoes pin access and an
# incremental route (about 20 minutes in the pod), where a diode placed now costs none.
repair_antennas -iterations 5 -ratio_margin 30

# With an overflow left (flow/pod/pre_global_route.tcl) the repair drops the global
# routes, which the detailed router starts from, so the level is routed again with its
# diodes in place
if {![grt::have_routes]} {
  puts "post_grt: global routes dropped by the antenna repair, routing again"
  global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
