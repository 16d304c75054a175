# Clock tree probe (make decode_pod-cts-probe): the level's placed database
# (3_place.odb) gets the flow's clock tree command with another distance between
# buffers, and the register clock pins' arrivals are reported for each clock, with
# placement-estimated parasitics at the slow corner and without the flow's balancing of
# clk_core to clk_bit (flow/pod/cts.tcl) or its timing repair. The figures judge the
# depth of the tree, not sign-off: they are ESTIMATES.
#
#   PROBE_DISTANCE  the tree builder's -distance_between_buffers (um)
#   PROBE_REPORT    the file that gets the figures
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] clock_arrivals.tcl]

set distance $::env(PROBE_DISTANCE)
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $distance -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# path iterators see only the arrivals that a search has found
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set arrivals [dict create]
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set found [clock_arrivals $pin [active_transition [lindex [$pin vertices] 0]]]
  dict for {clock times} $found {
    if {![dict exists $times min] || ![dict exists $times max]} continue
    dict lappend arrivals $clock [list [dict get $times min] [dict get $times max]]
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
if {![dict size $arrivals]} {
  error "cts_probe: no register clock pin has an arrival"
}
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    incr buffers
  }
}
set report [open $::env(PROBE_REPORT) w]
puts $report "ESTIMATE: tree of 3_place.odb, distance between buffers $distance um, placement parasitics, slow corner"
puts $report [format "%-10s %6s %7s %7s %7s" clock sinks min mean max]
dict for {clock items} $arrivals {
  set lows {}
  set highs {}
  set middle 0.0
  foreach item $items {
    lassign $item low high
    lappend lows $low
    lappend highs $high
    set middle [expr {$middle + ($low + $high) / 2.0}]
  }
  puts $report [format "%-10s %6d %7.3f %7.3f %7.3f" $clock [llength $items] \
    [tcl::mathfunc::min {*}$lows] [expr {$middle / [llength $items]}] [tcl::mathfunc::max {*}$highs]]
}
puts $report "clock buffers $buffers"
puts $report [format "worst register clock pin slew %.3f ns at %s" $worst_slew $worst_pin]
close $report
puts [exec cat $::env(PROBE_REPORT)]
