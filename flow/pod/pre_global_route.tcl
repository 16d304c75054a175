source [file join [file dirname [info script]] fastroute.tcl]

# The lanes' rows took the last overflow on Metal3 (one edge after the router's 30
# iterations with 0.5 here), so the global route alone gets a little more of it
set_global_routing_layer_adjustment Metal3 0.45

# GATED CLOCK RULES
# The tree builder gives every root net a double-spaced rule, gated branches too. The
# repair pass's RTL put 200 such nets in the lanes and chunk builders, and the global
# router then dropped the rule from one net at a time, 30 iterations each, without
# clearing the last overflow there. The gated branches are short nets inside a unit, so
# only the trunks keep the rule.
set ndr_dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {![string match *u_* [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr ndr_dropped
}
puts "pre_global_route: double-spaced rule dropped from $ndr_dropped gated clock nets"
