set block [ord::get_db_block]
set_wire_rc -clock -layer $::env(CLOCK_TRUNK_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc leaf_error {message} {
  error "leaf_delay: $message"
}

proc inst_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock pins below a leaf root by the pin that they can be delayed at: the clock input
# of their clock gate, the macro's own clock pin, or none for the flops on the tree itself
proc leaf_groups {net {head ""}} {
  set groups {}
  if {$net eq "NULL"} {
    return $groups
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL"} {
      set below [leaf_groups [$gated getNet] [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set below [leaf_groups [[$inst findITerm X] getNet] $head]
    } elseif {[[$inst getMaster] isBlock]} {
      set below [dict create [$inst getName]/[[$iterm getMTerm] getName] [list [inst_pin $iterm]]]
    } else {
      set below [dict create $head [list [inst_pin $iterm]]]
    }
    dict for {key pins} $below {
      dict lappend groups $key {*}$pins
    }
  }
  return $groups
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A cell of the given kind between the pin and the net that drives it now
proc delay_ahead {iterm cell location name} {
  set inst [insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] \
    -load_pins [list [get_full_name [inst_pin $iterm]]] -location $location -buffer_name $name]
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

# The cell goes out again and its loads return to its input net
proc remove_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc head_location {head} {
  lassign [[[find_iterm $head] getInst] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc cell_delay {inst} {
  set name [$inst getName]
  return [expr {[get_property [get_pins $name/X] arrival_max_rise] \
    - [get_property [get_pins $name/A] arrival_max_rise]}]
}

proc find_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# POD WINDOW
# The pods' flops are clocked their own tree's latency after the pods' clk_core pins
set pod_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "decode_pod"} {
    lappend pod_pins [get_pins [$inst getName]/clk_core]
  }
}
if {[llength $pod_pins] == 0} {
  leaf_error "no decode_pod instances"
}
set target [expr {[mean_arrival $pod_pins] + $::env(POD_CLOCK_LATENCY)}]
puts [format "leaf_delay: pods' flops at %.3f ns" $target]

# DELAY AT THE LEAF ROOTS
# Delay cells go in one at a time right behind each leaf buffer, the longest that does not
# take the tree past the window. The flops' trees are aligned on their mean, the trees of
# gates and SRAMs on their latest branch. A buffer goes in first, so that the tree is
# still driven by a buffer.
set tolerance $::env(CLOCK_SKEW_TOLERANCE)
set delay_cells $::env(CLOCK_DELAY_CELLS)
set all_groups {}
set leaves {}
# bit_leaf clocks the divider's run flop and its reset synchronizer: in the window with
# the phase port flops, so that the top's clk_bit registers, whose mean arrival sets the
# phase ports' budgets, sit together (the fourth pass left them at 0.9 ns and the phase
# flops at 4.5 ns: port skew 2.67 ns and output setup -1.89 ns at sign-off). The tree
# builder copies a leaf buffer whose sinks lie far apart (clone_<n>_<leaf>_cell, beside a
# far group of them); each copy is delayed like the leaf itself.
foreach leaf {bit_leaf core_leaf core_gated cfg_leaf cfg_gated bit_phase} {
  set root [$block findInst ${leaf}_cell]
  if {$root ne "NULL"} {
    lappend leaves $root
  }
  foreach inst [$block getInsts] {
    if {[string match clone_*_${leaf}_cell [$inst getName]]} {
      lappend leaves $inst
    }
  }
}
if {[llength $leaves] == 0} {
  leaf_error "no leaf buffers of clk_core or clk_cfg"
}
foreach root $leaves {
  set leaf [$root getName]
  set groups [leaf_groups [[$root findITerm X] getNet]]
  if {[dict size $groups] == 0} {
    leaf_error "$leaf drives no sinks"
  }
  if {[dict exists $groups ""]} {
    set reference [dict get $groups ""]
  } else {
    set latest ""
    dict for {head pins} $groups {
      set mean [mean_arrival $pins]
      if {$latest eq "" || $mean > $latest} {
        set latest $mean
        set reference $pins
      }
    }
  }
  lassign [$root getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set before [mean_arrival $reference]
  set output [$root findITerm X]
  set net [$output getNet]
  insert_buffer -buffer_cell $::env(CLOCK_LEAF_BUFFER) -net [$net getName] -location $location \
    -buffer_name ${leaf}_drive
  set added {}
  while {1} {
    estimate_parasitics -placement
    if {$target - [mean_arrival $reference] < $tolerance} break
    # insert_buffer puts the cell between the driver and the net that it is given
    set inst [[ord::get_db_block] findInst [get_full_name [insert_buffer \
      -buffer_cell [lindex $delay_cells 0] -net [[$output getNet] getName] \
      -location $location -buffer_name ${leaf}_delay]]]
    set fitted 0
    foreach cell $delay_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set delays($cell) [cell_delay $inst]
      if {[mean_arrival $reference] - $target < $tolerance} {
        set fitted 1
        break
      }
    }
    if {!$fitted} {
      remove_cell $inst
      estimate_parasitics -placement
      break
    }
    lappend added [[$inst getMaster] getName]
  }
  puts [format "leaf_delay: %s from %.3f to %.3f ns, by %s" \
    $leaf $before [mean_arrival $reference] [join $added ", "]]
  dict for {head pins} $groups {
    if {$head ne ""} {
      lappend all_groups [list $head $pins [mean_arrival $reference]]
    }
  }
}

# DELAY AHEAD OF GATES AND MACROS
# The tree builder clocks some gated branches and the SRAMs early; each of those gets
# delay cells ahead of its gate or clock pin up to the latest branch of its tree.
if {[llength $all_groups] > 0} {
  lassign [lindex $all_groups 0] head
  set inst [delay_ahead [find_iterm $head] [lindex $delay_cells 0] [head_location $head] clock_skew_probe]
  foreach cell $delay_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set delays($cell) [cell_delay $inst]
  }
  remove_cell $inst
  estimate_parasitics -placement
  puts "leaf_delay: delay cells [lmap cell $delay_cells {format "%s %.3f ns" $cell $delays($cell)}]"
}

# Gaps are read for every group before any cell goes in, since timing can be read only
# once the new nets have parasitics
set inserted 0
foreach round {1 2} {
  set gaps {}
  foreach group $all_groups {
    lassign $group head pins reference
    lappend gaps [expr {$reference - [mean_arrival $pins]}]
  }
  foreach group $all_groups gap $gaps {
    set head [lindex $group 0]
    set iterm [find_iterm $head]
    set location [head_location $head]
    foreach cell $delay_cells {
      while {$gap - $delays($cell) > -$tolerance} {
        delay_ahead $iterm $cell $location clock_skew_delay
        set gap [expr {$gap - $delays($cell)}]
        incr inserted
      }
    }
  }
  estimate_parasitics -placement
}

set spread {}
foreach group $all_groups {
  lassign $group head pins reference
  lappend spread [expr {[mean_arrival $pins] - $reference}]
}
set spread [lsort -real $spread]
puts [format "leaf_delay: %d cells ahead of %d gates and macros, now %.3f to %.3f ns off the latest" \
  $inserted [llength $all_groups] [lindex $spread 0] [lindex $spread end]]
