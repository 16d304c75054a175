# Buffer chains of the resizer's setup repair, taken out in the routed-database ECO
# (flow/eco_route.tcl, step "unchain"), on the extracted wires of the routed nets
# (ECO_SPEF).
#
# The resizer's setup repair (repair_timing, at the tree and at global route) names its
# buffers rebuffer<n>, and on the sizing pass's pod it had strung 33 chains of 3 to 33
# of them, each buffer driving the next alone, on paths that then missed setup: the
# chunk builders' open_count into queue_bits and open_bits went through 33 of them,
# about 3.7 ns at the slow corner (flow/README.rst, step "unchain").
#
# A chain is a run of rebuffer cells in which each drives the next and nothing else. A
# chain of ECO_UNCHAIN_LENGTH buffers or more whose last output misses setup is taken
# out, its loads going to the net ahead of it, unless that would
# take the worst hold slack through it under the hold margin: the chain then keeps as
# many of its last buffers as the hold margin needs. The hold slack through the chain
# and the chain's delay are this session's, with both corners loaded, where hold reads
# pessimistically (flow/eco_hold_list.tcl).

proc eco_unchain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc eco_unchain_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc eco_unchain_link {inst} {
  # a rebuffer cell that is a buffer of the library
  if {![string match rebuffer* [$inst getName]]} {
    return 0
  }
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc eco_unchain_chains {} {
  # every chain, as a list of instance names from its head
  set chains {}
  foreach inst [$::block getInsts] {
    if {![eco_unchain_link $inst]} continue
    set net [eco_unchain_input $inst]
    if {$net eq "NULL"} continue
    set head 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [eco_unchain_link [$iterm getInst]]} {
        # a link behind another only if that one drives it alone
        set head [expr {[llength [$net getITerms]] != 2}]
      }
    }
    if {!$head} continue
    set chain [list [$inst getName]]
    set current $inst
    while 1 {
      set net [eco_unchain_output $current]
      if {$net eq "NULL" || [llength [$net getBTerms]]} break
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![eco_unchain_link [lindex $loads 0]]} break
      set current [lindex $loads 0]
      lappend chain [$current getName]
    }
    lappend chains $chain
  }
  return $chains
}

proc eco_unchain_arrival {pin} {
  # the earliest arrival at a pin, of either edge and any corner loaded
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

proc eco_unchain_remove {names} {
  # the buffers named, a run in which each drives the next alone, come out: the loads of
  # the last one's output go to the first one's input net. The edits are the database's
  # own, as in the delay-gate step, which the incremental global router follows
  # (remove_buffers stopped it with GRT-0703 on the routed pod).
  set insts {}
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: chain buffer $name not found"
    }
    lappend insts $inst
  }
  set input [eco_unchain_input [lindex $insts 0]]
  set output [eco_unchain_output [lindex $insts end]]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "eco: chain from $name has an unconnected end"
  }
  foreach bterm [$output getBTerms] {
    error "eco: chain from [lindex $names 0] drives port [$bterm getName]"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq [lindex $insts end]} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach inst $insts {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      # the nets inside the run, and its output net, are left without pins
      if {$net ne $input && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

proc eco_unchain {length hold_margin} {
  set chains [eco_unchain_chains]
  set remove {}
  set kept 0
  set taken 0
  foreach chain $chains {
    set count [llength $chain]
    if {$count < $length} continue
    set tail [get_pins [lindex $chain end]/X]
    set setup [get_property $tail slack_max]
    if {$setup >= 0} continue
    set hold [get_property $tail slack_min]
    set delay [expr {[eco_unchain_arrival $tail] - [eco_unchain_arrival [get_pins [lindex $chain 0]/A]]}]
    # buffers kept at the chain's end for hold, each counted at the chain's mean delay
    set keep 0
    if {$hold - $delay < $hold_margin} {
      set step [expr {$delay / $count}]
      set keep [expr {min($count, int(ceil(($hold_margin - ($hold - $delay)) / $step)) + 1)}]
    }
    if {$keep >= $count} {
      eco_say [format "chain of %d from %s: setup %.3f ns, hold %.3f ns, %.3f ns of delay at\
        the fast corner; kept whole for hold" $count [lindex $chain 0] $setup $hold $delay]
      continue
    }
    set out [lrange $chain 0 end-$keep]
    eco_say [format "chain of %d from %s: setup %.3f ns, hold %.3f ns, %.3f ns of delay at the\
      fast corner; %d taken out, %d kept for hold" $count [lindex $chain 0] $setup $hold $delay \
      [llength $out] $keep]
    incr kept $keep
    incr taken [llength $out]
    lappend remove $out
  }
  if {![llength $remove]} {
    eco_say "unchain: no chain of $length or more on a path that misses setup"
    return 0
  }
  foreach out $remove {
    eco_unchain_remove $out
  }
  eco_say "unchain: $taken buffers taken out of chains, $kept kept for hold"
  return $taken
}
