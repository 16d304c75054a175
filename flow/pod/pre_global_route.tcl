source [file join [file dirname [info script]] fastroute.tcl]

# GATED CLOCK RULES
# The tree builder gives every root net a double-spaced rule, gated branches too. On the
# restart-point RTL that put 526 such nets inside the units, most of them in the lanes
# and chunk builders, and the global router then dropped the rule from one net at a
# time, 30 iterations each, for 35 minutes. The gated branches are short nets inside a
# unit, so only the trunks keep the rule.
set ndr_dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {![string match *u_* [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr ndr_dropped
}
puts "pre_global_route: double-spaced rule dropped from $ndr_dropped gated clock nets"

# LAST OVERFLOW
# The routes of this stage may end with a few edges over, which the detailed router
# clears locally. The stock script passes the flag to its first route alone, and its
# incremental routes after repair then stop the flow (one Metal3 edge on the
# restart-point RTL, where the chunk builders' time registers gather beside the chunk
# server at 86% cell density).
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}
