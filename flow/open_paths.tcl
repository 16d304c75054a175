# Open-path check on a saved routed database (make <level>-open-paths OPEN_PATHS_DB=...):
# prints the nets whose wire has a path of one point (flow/eco_open_paths.tcl) and exits
# with status 1 when there is any, or when the database has no routed net.
source $::env(FLOW_ROOT)/flow/eco_open_paths.tcl
read_db $::env(OPEN_PATHS_DB)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  puts "OPEN PATHS FAIL: no routed net in $::env(OPEN_PATHS_DB)"
  exit 1
}
set open [eco_open_paths $block]
if {[llength $open]} {
  puts "OPEN PATHS FAIL: [llength $open] of $routed routed nets: [lrange $open 0 49]"
  exit 1
}
puts "OPEN PATHS PASS: none of $routed routed nets"
