# Antenna repair by ECO on the routed pod. A gate that a long wire still overloads after
# the router's diode rounds gets a buffer beside it with a larger input gate, and only
# the split nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# VIOLATING GATES
proc antenna_gates {report} {
  check_antennas -report_file $report
  set found {}
  set net ""
  set pin ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && ![dict exists $found $net $pin]} {
      dict set found $net $pin 1
    }
  }
  close $handle
  return $found
}

set before [antenna_gates $eco_dir/antennas_before.log]
if {![dict size $before]} {
  puts "eco_antenna: no antenna violation"
}

# BUFFERS
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
set touched {}
set index 0
dict for {net pins} $before {
  set loads [dict keys $pins]
  set first [$block findITerm [lindex $loads 0]]
  lassign [$first getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(ECO_ANTENNA_BUFFER) -net $net -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_antenna_$index -net_name eco_antenna_net_$index
  # insert_buffer may append a number to the names that it is given
  set output [[$block findITerm [lindex $loads 0]] getNet]
  lappend touched $net [$output getName]
  puts "eco_antenna: $net, [llength $loads] gates on [$output getName]"
  incr index
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTE THE SPLIT NETS
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_route_drc.rpt -verbose 1

set after [antenna_gates $eco_dir/antennas_after.log]
puts "eco_antenna: [dict size $before] nets over the ratio before, [dict size $after] after"
write_db $eco_dir/5_2_route.odb
