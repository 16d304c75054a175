# Gated branches of a block's clock trees brought to their domain's mean arrival (step
# "clock_balance" of the routed-database ECO, flow/eco_route.tcl).
#
# The tree builder balances a clock gate's branch against the free branches coarsely:
# on the shallow-tree pass's pod it hung the ingest's output, fetch and skid gates at the
# end of a string of five delay buffers, so that their 168 registers were clocked 0.56 ns
# after the mean of the clk_core registers (2.80 against 2.24 ns at the slow corner,
# with the round's extraction), while the frame decoder's input gate clocked its 196
# registers 0.42 ns before it. The first failed the sign-off's port skew (0.5645 ns
# against 0.5 at the ingest's output registers), and both spread the domain over 1.09 ns.
#
# The units moved are leaf buffers (tree buffers whose loads hold no buffer) first, and
# then clock gates (cells whose master matches ECO_CLOCK_BALANCE_GATES) on the arrivals
# that the leaves' moves left. A unit whose sinks' mean arrival lies more than
# ECO_CLOCK_BALANCE_MARGIN from the mean of all sinks of its domain has its input pin
# moved to the ungated tree net of the same domain that brings that mean nearest the
# domain's, among the nets with a pin within ECO_CLOCK_BALANCE_REACH um of the unit (or
# as near as the driver of its input net now, if that is further) and fewer loads than
# ECO_MAX_FANOUT. A domain is the tree below one clock port, traced through buffers,
# inverters and clock gates; its sinks are register and macro clock pins. The arrival
# that a net would give is that of its earliest load pin, plus the branch's own delay
# from the unit's input pin to its sinks as it stands; the new wire to the unit is not
# counted. A move is made only if the worst setup slack of the paths into and out of
# the branch's registers stays at or over zero, or does not get worse where it is under
# zero already. All arrivals are the slow corner's late ones (the largest of the loaded
# corners).
#
# The hold that a move changes is repaired by a later round's hold step, whose
# fast-corner lists are written after this one (flow/flow.mk), so the step belongs in a
# round ahead of another.
#
# Sourced by flow/eco_route.tcl, whose procedures (eco_say, eco_driver, eco_loads,
# eco_db_pin_name) and globals (::block, ::dbu) it uses.

proc eco_cb_is_gate {inst} {
  foreach pattern $::env(ECO_CLOCK_BALANCE_GATES) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc eco_cb_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
    || [string match sg13g2_dlygate* $master]}]
}

proc eco_cb_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc eco_cb_arrival {iterm} {
  set pin [get_pins -quiet [eco_db_pin_name $iterm]]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Trace one domain's tree from a net: the ungated nets (those reached without passing a
# clock gate), the units that can be moved (leaf buffers, whose loads hold no buffer,
# and clock gates met on ungated nets) by their input pin, and every sink (register or
# macro clock pin) with the leaf and the gate that it sits behind, "" for none
proc eco_cb_trace {net leaf gate free_var units_var sinks_var} {
  upvar $free_var free $units_var units $sinks_var sinks
  if {$gate eq ""} {
    dict set free [$net getName] 1
  }
  foreach iterm [eco_loads $net] {
    set inst [$iterm getInst]
    if {[eco_cb_is_gate $inst]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set out [eco_cb_output $inst]
      # a gate behind a gate belongs to the outer one's branch
      set inner $gate
      if {$gate eq ""} {
        dict set units [$inst getName] [list gate $iterm]
        set inner [$inst getName]
      }
      if {$out ne "NULL"} {
        eco_cb_trace $out $leaf $inner free units sinks
      }
    } elseif {[eco_cb_is_buffer $inst]} {
      set out [eco_cb_output $inst]
      if {$out eq "NULL"} continue
      set below $leaf
      if {$leaf eq "" && $gate eq ""} {
        set ends 1
        foreach load [eco_loads $out] {
          if {[eco_cb_is_buffer [$load getInst]]} {
            set ends 0
            break
          }
        }
        if {$ends} {
          dict set units [$inst getName] [list leaf $iterm]
          set below [$inst getName]
        }
      }
      eco_cb_trace $out $below $gate free units sinks
    } else {
      lappend sinks [list $iterm $leaf $gate]
    }
  }
}

# Worst setup slack of the paths into the registers (their data pins) and out of them
# (from their clock pins), or "" where no path is timed
proc eco_cb_slacks {sinks} {
  set into ""
  set from {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lappend from [get_pins -quiet [eco_db_pin_name $iterm]]
    foreach data [$inst getITerms] {
      if {![$data isInputSignal] || [$data getNet] eq "NULL"} continue
      if {[[$data getMTerm] getName] in {CLK VDD VSS}} continue
      set pin [get_pins -quiet [eco_db_pin_name $data]]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "" || abs($slack) > 1e6} continue
      if {$into eq "" || $slack < $into} {
        set into $slack
      }
    }
  }
  set out ""
  foreach path [find_timing_paths -path_delay max -from $from -group_path_count 1 \
      -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e6} continue
    if {$out eq "" || $slack < $out} {
      set out $slack
    }
  }
  return [list $into $out]
}

proc eco_cb_fits {before after} {
  if {$before eq ""} {
    return 1
  }
  return [expr {$after >= 0.0 || $after >= $before}]
}

proc eco_cb_pass {kind} {
  set margin $::env(ECO_CLOCK_BALANCE_MARGIN)
  set reach [expr {$::env(ECO_CLOCK_BALANCE_REACH) * $::dbu}]
  set moves 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$::block findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
      set free [dict create]
      set units [dict create]
      set sinks {}
      eco_cb_trace [$port getNet] "" "" free units sinks
      # every sink's arrival, and the mean of the domain and of each unit's branch
      set total 0.0
      set count 0
      set branch [dict create]
      foreach item $sinks {
        lassign $item iterm leaf gate
        set arrival [eco_cb_arrival $iterm]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
        set unit [expr {$kind eq "leaf" ? $leaf : $gate}]
        if {$unit ne ""} {
          dict lappend branch $unit [list $iterm $arrival]
        }
      }
      if {!$count} {
        eco_say "clock_balance: [get_property $clock name]: no sink with an arrival"
        continue
      }
      set mean [expr {$total / $count}]
      eco_say [format "clock_balance: %ss of %s from port %s: %d sinks, mean %.3f ns, %d\
        branches, %d ungated nets" $kind [get_property $clock name] [$port getName] $count \
        $mean [dict size $branch] [dict size $free]]
      dict for {name items} $branch {
        set sum 0.0
        set registers {}
        foreach item $items {
          set sum [expr {$sum + [lindex $item 1]}]
          lappend registers [lindex $item 0]
        }
        set own [expr {$sum / [llength $items]}]
        if {abs($own - $mean) <= $margin} continue
        set clk [lindex [dict get $units $name] 1]
        set at [eco_cb_arrival $clk]
        if {$at eq ""} continue
        set depth [expr {$own - $at}]
        set current [[$clk getNet] getName]
        lassign [$clk getAvgXY] found gx gy
        # the reach, or the distance to the gate's own driver where that is longer, so
        # that a gate hung on a long leaf wire may take a tap as far away
        set limit $reach
        set own_driver [eco_driver [$clk getNet]]
        if {$own_driver ne ""} {
          lassign [$own_driver getAvgXY] found x y
          set limit [expr {max($limit, abs($x - $gx) + abs($y - $gy))}]
        }
        # the ungated nets within reach, by the mean that they would give
        set best ""
        set best_error [expr {abs($own - $mean)}]
        dict for {candidate unused} $free {
          if {$candidate eq $current} continue
          # a leaf's own output net, or a net below it, would close a loop
          if {$kind eq "leaf" && $candidate eq [[eco_cb_output [$clk getInst]] getName]} continue
          set net [$::block findNet $candidate]
          set loads [eco_loads $net]
          if {[llength $loads] + 1 > $::env(ECO_MAX_FANOUT)} continue
          set nearest ""
          set distance ""
          foreach iterm [concat $loads [list [eco_driver $net]]] {
            if {$iterm eq ""} continue
            lassign [$iterm getAvgXY] found x y
            set d [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$distance eq "" || $d < $distance} {
              set distance $d
              set nearest $iterm
            }
          }
          if {$nearest eq "" || $distance > $limit} continue
          # the arrival at the net's loads; a net with no load pin near reads at its driver
          set tap ""
          foreach iterm $loads {
            set arrival [eco_cb_arrival $iterm]
            if {$arrival ne "" && ($tap eq "" || $arrival < $tap)} {
              set tap $arrival
            }
          }
          if {$tap eq ""} continue
          set predicted [expr {$tap + $depth}]
          set error [expr {abs($predicted - $mean)}]
          if {$error < $best_error - $margin / 2.0} {
            lappend ranked [list $error $candidate $predicted [expr {$distance / $::dbu}]]
          }
        }
        if {![info exists ranked]} {
          eco_say [format "clock_balance: %s: branch mean %.3f ns (%+.3f), no ungated net\
            within reach brings it nearer" $name $own [expr {$own - $mean}]]
          continue
        }
        lassign [eco_cb_slacks $registers] into out
        set moved 0
        foreach option [lsort -real -index 0 $ranked] {
          lassign $option error candidate predicted distance
          set shift [expr {$predicted - $own}]
          set new_into [expr {$into eq "" ? "" : $into + $shift}]
          set new_out [expr {$out eq "" ? "" : $out - $shift}]
          if {![eco_cb_fits $into $new_into] || ![eco_cb_fits $out $new_out]} {
            eco_say [format "clock_balance: %s: %s would shift it %+.3f ns, setup into %s\
              and out of %s ns would break" $name $candidate $shift $into $out]
            continue
          }
          $clk disconnect
          $clk connect [$::block findNet $candidate]
          eco_say [format "clock_balance: %s: %d sinks at %.3f ns (%+.3f from the\
            mean), clock pin from %s to %s (%.1f um away), predicted %.3f ns; setup into\
            %s, out of %s ns before the shift of %+.3f ns" $name [llength $registers] $own \
            [expr {$own - $mean}] $current $candidate $distance $predicted $into $out $shift]
          incr moves
          set moved 1
          break
        }
        unset ranked
        if {!$moved} {
          eco_say "clock_balance: $name: left where it is"
        }
      }
    }
  }
  eco_say "clock_balance: $moves ${kind}s moved"
  return $moves
}

# Leaf buffers first, whose moves carry whole groups of gates, then the gates on the
# arrivals that those moves left
proc eco_clock_balance {} {
  set moves [eco_cb_pass leaf]
  incr moves [eco_cb_pass gate]
  return $moves
}
