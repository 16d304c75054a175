# ECO on the routed database, run on a level's saved routed database after detailed
# routing and its antenna rounds (make <level>-eco, flow/eco_saved.tcl). Its timing
# steps read the routed wires' extracted parasitics from a SPEF written in a session of
# its own (flow/eco_extract.tcl): the router could not route the changes in a session
# that had run the extraction (runs/eco_pass.rst). Each step fixes one kind of miss
# that the sign-off runs of the routed design reported, and touches only the nets that
# it changes; those are routed again at the end, the rest keep their wires.
#
#   0. Chains of the resizer's setup buffers on paths that miss setup are taken out,
#      as far as hold allows (step "unchain", flow/eco_unchain.tcl).
#   1. Delay gates that hold repair put at a driver shared by setup-critical loads: the
#      loads that miss setup and keep the hold margin (ECO_HOLD_SPLIT_MARGIN) without
#      the gate move to the gate's input.
#   1a. Cells on paths that miss setup get a larger drive of their own function where
#      that raises the worst slack through them (step "size", flow/eco_size.tcl).
#   2. Fanout over ECO_MAX_FANOUT, the limit of the block's sign-off, by buffers for the
#      loads with the most setup slack (ECO_FANOUT_BUFFER).
#   3. A buffer at the driver of each net with a pin over its slew or capacitance limit
#      (ECO_SLEW_BUFFER), the slew judged against ECO_SLEW_LIMIT too where it is set.
#   4. Clock nets: a clock buffer over the fanout limit is cloned and its sinks split
#      in two; a clock net whose register clock pins see more than ECO_CLOCK_SLEW gets
#      a buffer (ECO_CLOCK_BUFFER).
#      Step "clock_delay": a clock pin named in ECO_CLOCK_DELAYS gets the cell named
#      beside it ahead of it.
#      Step "clock_balance": leaf buffers and clock gates whose sinks sit far from their
#      domain's mean arrival take their clock from another tap of the tree
#      (flow/eco_clock_balance.tcl); a later round repairs the hold that this moves.
#   5. Endpoints under the hold margin (ECO_HOLD_MARGIN) get a delay gate from
#      ECO_HOLD_CELLS; an output port gets it ahead of the buffer that drives it. The
#      endpoints and their hold slack come from sessions with the fast corner alone,
#      one for each mode (ECO_HOLD_LIST, flow/eco_hold_list.tcl).
#   Step "pins": ports whose shapes differ from ECO_PIN_SHAPES (name, layer and box in
#      database units, one line a shape, flow/pin_shapes.tcl) get those shapes, and
#      their nets are routed again.
#   6. New cells are placed with the old ones locked, the changed nets are routed
#      again, and gates that a wire still overloads past the antenna ratio get a
#      buffer beside them (ECO_ANTENNA_BUFFER) and the split nets another route.
#
# Every step is judged on the extracted wires of the routed nets (OpenRCX, read from
# ECO_SPEF, which flow/eco_extract.tcl writes in a session of its own). Global routes
# came out pessimistic on the fourth pass's pod (setup -1.50 ns and hold -0.21 ns
# against -1.01 and -0.16 ns extracted) and 4 ns optimistic on the top's read path,
# so the resizer's repairs, which need them, are not used.
# The flow's step hooks source this file inside a procedure; its variables are global
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The database as the router left it, kept for a rerun of the ECO alone (make <level>-eco)
if {![info exists eco_routed_input]} {
  write_db $::env(RESULTS_DIR)/5_2_route_routed.odb
}
set eco_log_dir $::env(REPORTS_DIR)
source $::env(FLOW_ROOT)/flow/eco_open_paths.tcl
source $::env(FLOW_ROOT)/flow/eco_size.tcl
source $::env(FLOW_ROOT)/flow/eco_unchain.tcl
source $::env(FLOW_ROOT)/flow/eco_clock_balance.tcl
source $::env(FASTROUTE_TCL)
# A level whose flow constraints differ from its functional mode's (the top leaves
# test_mode free for repair, which moves its divided clocks' launch edges) reads the
# functional constraints as well (ECO_SDC)
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]

proc eco_say {text} {
  puts "eco: $text"
}

# PARASITICS
# The routed database's extracted wires, from flow/eco_extract.tcl in a session of its
# own (ECO_SPEF); the router fails on the ECO's changes in a session that extracted
proc eco_read_spef {} {
  if {![info exists ::env(ECO_SPEF)] || ![file exists $::env(ECO_SPEF)]} {
    error "eco: no extracted parasitics of the routed database (ECO_SPEF)"
  }
  # the slow corner's wires, and the fast corner's beside them (flow/eco_extract.tcl)
  set fast [file rootname $::env(ECO_SPEF)]_fast.spef
  if {![file exists $fast]} {
    error "eco: no fast-corner parasitics beside ECO_SPEF ($fast)"
  }
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $fast
}

proc eco_summary {tag} {
  eco_say "$tag:"
  report_worst_slack -max -digits 3
  report_tns -digits 1
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::eco_log_dir/eco_${tag}_electrical.rpt
  report_checks -path_delay max -group_path_count 5 -format end > $::eco_log_dir/eco_${tag}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format end > $::eco_log_dir/eco_${tag}_hold.rpt
}

# SNAPSHOT
# Instances with their master and location, nets with their pins, so that the nets
# that the ECO changed can be found and routed again
proc eco_snapshot {} {
  set insts [dict create]
  foreach inst [$::block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [list $insts $nets]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# 1. DELAY GATES ON SETUP-CRITICAL LOADS
proc eco_gate_delay {gate} {
  set a [get_pins $gate/A]
  set x [get_pins $gate/X]
  return [expr {min([get_property $x arrival_min_rise] - [get_property $a arrival_min_rise],
                    [get_property $x arrival_min_fall] - [get_property $a arrival_min_fall])}]
}

proc eco_split_delay_gates {margin} {
  set ends [find_timing_paths -path_delay max -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 0]
  set gates [dict create]
  foreach path_end $ends {
    # the points before the startpoint are the launch clock's path
    set start [get_full_name [get_property $path_end startpoint]]
    set data 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {!$data} {
        set data [expr {[get_full_name $pin] eq $start}]
        continue
      }
      set inst [$pin instance]
      if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL"} continue
      if {[string match sg13g2_dlygate* [get_name [$inst liberty_cell]]]
          && [string match */X [get_full_name $pin]]} {
        dict set gates [get_full_name $inst] 1
      }
    }
  }
  set moved 0
  set removed 0
  foreach gate [dict keys $gates] {
    set delay [eco_gate_delay $gate]
    set odb_gate [$::block findInst $gate]
    set input [[$odb_gate findITerm A] getNet]
    set output [[$odb_gate findITerm X] getNet]
    set moves {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $odb_gate} continue
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {$setup < 0 && $hold - $delay >= $margin} {
        lappend moves $iterm
        eco_say [format "%s: %s to the gate's input (setup %.3f ns, hold %.3f ns less %.3f ns)" \
          $gate $name $setup $hold $delay]
      }
    }
    foreach iterm $moves {
      $iterm disconnect
      $iterm connect $input
      incr moved
    }
    if {[llength $moves] && [llength [$output getITerms]] == 1} {
      [$odb_gate findITerm A] disconnect
      [$odb_gate findITerm X] disconnect
      odb::dbInst_destroy $odb_gate
      odb::dbNet_destroy $output
      incr removed
    }
  }
  eco_say "[dict size $gates] delay gates on paths that miss setup, $moved loads moved\
    to their inputs, $removed gates left without loads and removed"
  return $moved
}

# 4. CLOCK NETS
proc eco_clock_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc eco_clock_fanout {limit} {
  set index 0
  foreach net [eco_clock_nets] {
    set driver [eco_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set loads [eco_loads $net]
    if {[llength $loads] <= $limit} continue
    # split along the wider spread of the sinks, the far half to the clone
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend xs [list $iterm $x]
      lappend ys [list $iterm $y]
    }
    set xsorted [lsort -real -index 1 $xs]
    set ysorted [lsort -real -index 1 $ys]
    set xspan [expr {[lindex $xsorted end 1] - [lindex $xsorted 0 1]}]
    set yspan [expr {[lindex $ysorted end 1] - [lindex $ysorted 0 1]}]
    set sorted [expr {$xspan >= $yspan ? $xsorted : $ysorted}]
    set half [expr {[llength $loads] / 2}]
    set near {}
    set far {}
    lassign [[$inst findITerm X] getAvgXY] found dx dy
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    set moving {}
    foreach item $second {
      lappend moving [lindex $item 0]
    }
    set input [[$inst findITerm A] getNet]
    set clone [odb::dbInst_create $::block $master ${::eco_prefix}clock_clone_$index]
    set clone_net [odb::dbNet_create $::block ${::eco_prefix}clock_clone_net_$index]
    $clone_net setSigType CLOCK
    lassign [eco_centroid $moving] cx cy
    $clone setLocation [expr {int($cx)}] [expr {int($cy)}]
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $clone_net
    foreach iterm $moving {
      $iterm disconnect
      $iterm connect $clone_net
    }
    eco_say "clock net [$net getName]: [llength $loads] sinks, [llength $moving] moved to\
      a clone of [$inst getName] ([$master getName])"
    incr index
  }
}

# 3. FANOUT
# A signal net over the fanout limit keeps its most critical loads on the driver and
# hands the rest, in groups along the wider spread, to buffers at the groups' centres.
# The resizer's own fanout repair strung single-drive buffers across the critical
# paths here (setup -1.0 to -2.6 ns on the pod's first routed ECO).
proc eco_signal_fanout {limit buffer} {
  set index 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [eco_driver $net]
    if {$driver eq ""} continue
    set loads [eco_loads $net]
    set count [llength $loads]
    if {$count <= $limit} continue
    set clocked 0
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] in {CLK GATE}} {
        set clocked 1
      }
    }
    if {$clocked} continue

    # the loads by setup slack, the least first
    set ranked {}
    foreach iterm $loads {
      set pin [get_pins [eco_db_pin_name $iterm]]
      lappend ranked [list $iterm [get_property $pin slack_max]]
    }
    set ranked [lsort -real -index 1 $ranked]
    set kept [expr {$limit - 1}]
    while {$kept + ($count - $kept + $limit - 1) / $limit > $limit} {
      incr kept -1
    }
    set moving {}
    foreach item [lrange $ranked $kept end] {
      lassign [[lindex $item 0] getAvgXY] found x y
      lappend moving [list [lindex $item 0] $x $y]
    }
    set xs [lsort -real -index 1 $moving]
    set ys [lsort -real -index 2 $moving]
    set axis [expr {[lindex $xs end 1] - [lindex $xs 0 1] >= [lindex $ys end 2] - [lindex $ys 0 2] ? 1 : 2}]
    set moving [lsort -real -index $axis $moving]
    set groups [expr {([llength $moving] + $limit - 1) / $limit}]
    set used {}
    set size [expr {([llength $moving] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $moving]} {incr first $size} {
      set iterms {}
      set names {}
      set group [lrange $moving $first [expr {$first + $size - 1}]]
      foreach item $group {
        lappend iterms [lindex $item 0]
        lappend names [eco_db_pin_name [lindex $item 0]]
      }
      lassign [eco_centroid $iterms] cx cy
      # a group spread wider than ECO_FANOUT_LONG_SPAN (um, half-perimeter) gets the
      # stronger ECO_FANOUT_LONG_BUFFER: on the top an sg13g2_buf_4 for reset loads
      # 1.4 mm apart drove 532 fF in 1.85 ns and broke the reset's bound
      set group_buffer $buffer
      if {[info exists ::env(ECO_FANOUT_LONG_SPAN)] && $::env(ECO_FANOUT_LONG_SPAN) ne ""} {
        set gx [lsort -real -index 1 $group]
        set gy [lsort -real -index 2 $group]
        set span [expr {double([lindex $gx end 1] - [lindex $gx 0 1]
          + [lindex $gy end 2] - [lindex $gy 0 2]) / $::dbu}]
        if {$span > $::env(ECO_FANOUT_LONG_SPAN)} {
          set group_buffer $::env(ECO_FANOUT_LONG_BUFFER)
          eco_say [format "net %s: a group spread over %.0f um gets %s" [$net getName] \
            $span $group_buffer]
        }
      }
      lappend used $group_buffer
      insert_buffer -buffer_cell $group_buffer -net [$net getName] -load_pins $names \
        -location [list [expr {$cx / $::dbu}] [expr {$cy / $::dbu}]] \
        -buffer_name ${::eco_prefix}fanout_$index
      incr index
    }
    eco_say [format "net %s: %d loads, %d kept on %s, the rest behind %d buffers (%s)" \
      [$net getName] $count $kept [[$driver getInst] getName] $groups [join $used {, }]]
  }
  eco_say "$index buffers for fanout"
}

# Nets with a pin over its slew or capacitance limit on the extracted wires get a
# strong buffer at the driver for all their loads. On the top these are long wires from
# the pods' outputs and from small gates (100 pins at up to 3.85 ns in the sign-off).
# The resizer is not used: its repair needs global routes, which the estimate refused
# once the ECO had changed nets (EST-0005, RSZ-0074), and these had shown 22 of the 100.
proc eco_electrical_pins {} {
  set found [dict create]
  # The round's extraction reads long wires' slews up to 7% under the sign-off's
  # (2.47 against 2.656 ns on the top's pkt_tdata[43]), so a design-wide limit under
  # the library's can name them too; it is lifted again after the reports.
  if {[info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) ne ""} {
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  }
  foreach check {max_slew max_capacitance} {
    set report $::eco_log_dir/eco_r${::eco_round}_$check.rpt
    report_check_types -$check -violators > $report
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      dict set found [eco_db_pin_name [sta::sta_to_db_pin $pin]] 1
    }
    close $handle
  }
  if {[info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) ne ""} {
    set_max_transition 1000 [current_design]
  }
  eco_say "[dict size $found] pins over the slew or capacitance limit"
  return [dict keys $found]
}

proc eco_slew_buffers {pins buffer} {
  set nets [dict create]
  foreach name $pins {
    set net [[$::block findITerm $name] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] 1
  }
  set index 0
  foreach name [dict keys $nets] {
    set net [$::block findNet $name]
    set driver [eco_driver $net]
    if {$driver eq ""} continue
    set loads {}
    foreach iterm [eco_loads $net] {
      lappend loads [eco_db_pin_name $iterm]
    }
    if {![llength $loads]} continue
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $buffer -net $name -load_pins $loads \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name ${::eco_prefix}slew_$index
    eco_say "net $name: [llength $loads] loads behind a $buffer at [[$driver getInst] getName]"
    incr index
    if {[info exists ::env(ECO_SLEW_CHAIN_STEP)] && $::env(ECO_SLEW_CHAIN_STEP) ne ""} {
      set buffered [[$::block findITerm [lindex $loads 0]] getNet]
      eco_slew_chain $buffered $x $y $buffer [expr {$::env(ECO_SLEW_CHAIN_STEP) * $::dbu}] index
    }
  }
  eco_say "$index buffers for slew"
}

# Loads spread along a long wire are split into groups, each of the loads within
# ECO_SLEW_CHAIN_STEP of its nearest ungrouped load, and every group after the first
# gets a buffer at its middle, driven from the group before. One buffer at the driver
# of the top's rst_bit_n, 5.4 mm from the farthest pod, left 6.04 ns of slew there.
proc eco_slew_chain {net start_x start_y buffer step index_var} {
  upvar $index_var index
  set items {}
  foreach iterm [eco_loads $net] {
    lassign [$iterm getAvgXY] found x y
    lappend items [list [eco_db_pin_name $iterm] $x $y [expr {abs($x - $start_x) + abs($y - $start_y)}]]
  }
  set items [lsort -real -index 3 $items]
  set rest $items
  set groups {}
  while {[llength $rest]} {
    lassign [lindex $rest 0] name first_x first_y
    set group {}
    set others {}
    foreach item $rest {
      lassign $item name x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $step} {
        lappend group $item
      } else {
        lappend others $item
      }
    }
    lappend groups $group
    set rest $others
  }
  if {[llength $groups] < 2} {
    return
  }
  set current $net
  for {set stage 1} {$stage < [llength $groups]} {incr stage} {
    set names {}
    foreach group [lrange $groups $stage end] {
      foreach item $group {
        lappend names [lindex $item 0]
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach item [lindex $groups $stage] {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set count [llength [lindex $groups $stage]]
    insert_buffer -buffer_cell $buffer -net [$current getName] -load_pins $names \
      -location [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]] \
      -buffer_name ${::eco_prefix}slew_$index
    incr index
    set current [[$::block findITerm [lindex $names 0]] getNet]
  }
  eco_say [format "net %s: loads in %d groups along %.0f um, %d buffers in a chain" \
    [$net getName] [llength $groups] [expr {double([lindex $items end 3]) / $::dbu}] \
    [expr {[llength $groups] - 1}]]
}

# Names go through the database's objects, whose escaping the resizer's commands take
proc eco_db_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc eco_clock_slew_nets {limit} {
  # the register clock pins over the limit, by net
  set found [dict create]
  foreach pin [get_pins [all_registers -clock_pins]] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [[$iterm getNet] getName]
    dict lappend found $net [list [eco_db_pin_name $iterm] $slew]
  }
  return $found
}

proc eco_clock_buffers {found buffer} {
  # the pins are grouped by the net that they are on now, which the clones changed
  set nets [dict create]
  dict for {name pins} $found {
    foreach item $pins {
      dict lappend nets [[[$::block findITerm [lindex $item 0]] getNet] getName] $item
    }
  }
  set index 0
  dict for {name pins} $nets {
    set net [$::block findNet $name]
    set driver [eco_driver $net]
    if {$driver eq ""} continue
    set master [[$driver getInst] getMaster]
    set worst 0.0
    set loads {}
    set iterms {}
    foreach item $pins {
      lassign $item pin slew
      set worst [expr {max($worst, $slew)}]
      lappend loads $pin
      lappend iterms [$::block findITerm $pin]
    }
    # a root mux or divider output feeds the divided clocks' sources, whose delay the
    # top's trunks are matched to, so only buffers, clock gates and the delay cells
    # that flow/engine/leaf_delay.tcl puts ahead of single sinks get a buffer (two such
    # cells drove the top's result FIFO SRAM clock pins at 0.80 ns of slew, against
    # the SRAM's 0.595 ns, in the tree and hold pass)
    if {![string match sg13g2_buf_* [$master getName]]
        && ![string match sg13g2_*gcp_* [$master getName]]
        && ![string match sg13g2_dlygate* [$master getName]]} {
      # A root mux drives all of its loads through one buffer instead, which delays
      # every clock behind it alike (the top's sg13g2_mux2_2 gave its five loads 151.7 ps
      # of typical slew, 150 allowed; moved to their middle, 159.7 ps)
      if {[string match sg13g2_mux2_* [$master getName]]} {
        set all {}
        foreach iterm [eco_loads $net] {
          lappend all [eco_db_pin_name $iterm]
        }
        lassign [$driver getAvgXY] found dx dy
        insert_buffer -buffer_cell $buffer -net $name -load_pins $all \
          -location [list [expr {double($dx) / $::dbu}] [expr {double($dy) / $::dbu}]] \
          -buffer_name ${::eco_prefix}clock_root_$index
        set behind [[$::block findITerm [lindex $all 0]] getNet]
        $behind setSigType CLOCK
        eco_say [format "clock net %s: clock pin slew %.3f ns, all %d loads behind a new %s\
          at %s (%s)" $name $worst [llength $all] $buffer [[$driver getInst] getName] \
          [$master getName]]
        incr index
        continue
      }
      eco_say [format "clock net %s: clock pin slew %.3f ns at %d pins left, driven by %s (%s)" \
        $name $worst [llength $loads] [[$driver getInst] getName] [$master getName]]
      continue
    }
    set all [llength [eco_loads $net]]
    # Loads spread over more than ECO_CLOCK_SPREAD um get a buffer each beside them: one
    # buffer at their centroid leaves the long wire behind it, and a later round then
    # chained another (the top's matcher leaf took 0.42 ns of slew that way)
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found px py
      lappend xs $px
      lappend ys $py
    }
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                     + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($::dbu)}]
    if {[llength $loads] > 1 && $span > $::env(ECO_CLOCK_SPREAD)} {
      foreach load $loads iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        insert_buffer -buffer_cell $buffer -net $name -load_pins [list $load] \
          -location [list [expr {$px / $::dbu}] [expr {$py / $::dbu}]] \
          -buffer_name ${::eco_prefix}clock_slew_$index
        incr index
      }
      eco_say [format "clock net %s: clock pin slew %.3f ns, %d sinks spread over %.0f um behind a new %s each" \
        $name $worst [llength $loads] $span $buffer]
      continue
    }
    lassign [eco_centroid $iterms] cx cy
    if {[string match sg13g2_dlygate* [$master getName]]} {
      # a delay cell's weak output then drives no more than the step to the buffer
      lassign [$driver getAvgXY] found cx cy
    }
    insert_buffer -buffer_cell $buffer -net $name -load_pins $loads \
      -location [list [expr {$cx / $::dbu}] [expr {$cy / $::dbu}]] \
      -buffer_name ${::eco_prefix}clock_slew_$index
    eco_say [format "clock net %s: clock pin slew %.3f ns, %d of %d sinks behind a new %s from %s (%s)" \
      $name $worst [llength $loads] $all $buffer [[$driver getInst] getName] \
      [$master getName]]
    incr index
  }
}

# Useful skew at named clock pins (step "clock_delay", in one round only): ECO_CLOCK_DELAYS
# holds pairs of a register clock pin and a cell, which goes ahead of that pin alone,
# beside it, on a clock net of its own
proc eco_clock_delays {pairs} {
  if {[llength $pairs] % 2} {
    error "eco: ECO_CLOCK_DELAYS needs pairs of a clock pin and a cell: $pairs"
  }
  set index 0
  foreach {pattern cell} $pairs {
    # the register's name is a pattern ('?' for the '$' of a synthesized name, which the
    # flow's variable files would expand), and must match one instance
    set slash [string last / $pattern]
    set inst_pattern [string range $pattern 0 [expr {$slash - 1}]]
    set pin [string range $pattern [expr {$slash + 1}] end]
    set found {}
    foreach inst [$::block getInsts] {
      if {[string match $inst_pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "eco: ECO_CLOCK_DELAYS: $inst_pattern matches [llength $found] instances"
    }
    set iterm [[lindex $found 0] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: ECO_CLOCK_DELAYS names no connected pin $pattern"
    }
    set name [eco_db_pin_name $iterm]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list $name] \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name ${::eco_prefix}clock_delay_$index
    set new [[$::block findITerm $name] getNet]
    $new setSigType CLOCK
    eco_say "clock pin $name: behind a new $cell on [$new getName], from [$net getName]"
    incr index
  }
}

# 5. HOLD
# Endpoints under the hold margin on the extracted wires get a delay gate in front of
# them, the smallest whose delay in this design covers the shortfall, if the
# endpoint's setup slack takes the gate's delay at the slow corner. An output port's
# gate goes ahead of its port buffer (the AXI4-Lite ready ports missed hold by up to
# 0.33 ns at the fast corner on the top's factored-wire ECO run, which left ports alone).
proc eco_gate_delays {} {
  set delays [dict create]
  foreach master $::env(ECO_HOLD_CELLS) {
    set fast {}
    set slow {}
    foreach inst [get_cells -quiet -filter "ref_name==$master"] {
      set a [get_pins [get_full_name $inst]/A]
      set x [get_pins [get_full_name $inst]/X]
      lappend fast [expr {[get_property $x arrival_min_rise] - [get_property $a arrival_min_rise]}]
      lappend slow [expr {[get_property $x arrival_max_rise] - [get_property $a arrival_max_rise]}]
      if {[llength $fast] >= 50} break
    }
    if {![llength $fast]} {
      eco_say "$master: none in the design to measure, not used"
      continue
    }
    # hold counts on the shortest delay at the fast corner; setup on the median at the
    # slow corner with a quarter more, since the longest ones drive long wires
    set slow [lsort -real $slow]
    set median [lindex $slow [expr {[llength $slow] / 2}]]
    dict set delays $master [list [tcl::mathfunc::min {*}$fast] [expr {1.25 * $median}]]
    eco_say [format "%s: %.3f ns at least (fast), %.3f ns for setup (slow), from %d cells" \
      $master {*}[dict get $delays $master] [llength $fast]]
  }
  return $delays
}

# The input of the buffer that drives an output port, or nothing for an input port or
# one driven by another cell
proc eco_port_buffer {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  return ""
}

# The endpoints under the margin with their hold slack: from the list that sessions with
# the fast corner alone wrote (ECO_HOLD_LIST, flow/eco_hold_list.tcl), the worst of its
# modes for each, or else from this session
proc eco_hold_endpoints {margin} {
  set ends {}
  if {[info exists ::env(ECO_HOLD_LIST)] && $::env(ECO_HOLD_LIST) ne ""} {
    if {![file exists $::env(ECO_HOLD_LIST)]} {
      error "eco: no hold list ($::env(ECO_HOLD_LIST))"
    }
    set worst [dict create]
    set file [open $::env(ECO_HOLD_LIST)]
    while {[gets $file line] >= 0} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]} {
        error "eco: hold list line not understood: $line"
      }
      lassign $fields name slack mode
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
    close $file
    dict for {name slack} $worst {
      lappend ends [list $name $slack]
    }
    set ends [lsort -real -index 1 $ends]
    eco_say "[llength $ends] endpoints from the hold list of the fast corner alone"
  } else {
    # the path ends are read before any other timing query, which would free them
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [list [get_full_name [get_property $path_end endpoint]] \
        [get_property $path_end slack]]
    }
  }
  set found {}
  foreach item $ends {
    lassign $item name slack
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # an output port: the delay gate goes ahead of the buffer that drives it, which
      # stays the port's driver
      set driver [eco_port_buffer $name]
      if {$driver eq ""} {
        eco_say [format "%s: hold %.3f ns left at a port without a buffer" $name $slack]
        continue
      }
      eco_say [format "%s: hold %.3f ns at the port, taken at %s" $name $slack [eco_db_pin_name $driver]]
      set pin [get_pins [eco_db_pin_name $driver]]
    }
    lappend found [list [eco_db_pin_name [sta::sta_to_db_pin $pin]] $slack \
      [get_property $pin slack_max]]
  }
  eco_say "[llength $found] endpoints under the hold margin"
  return $found
}

proc eco_hold_trial {name hold delays buffer_name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set before [get_property $pin slack_min]
  foreach master $::env(ECO_HOLD_CELLS) {
    if {[dict exists $delays $master]} continue
    set iterm [$::block findITerm $name]
    set old_net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $master -net [$old_net getName] -load_pins [list $name] \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name $buffer_name
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set after [get_property $pin slack_min]
    if {$setup >= 0.0 && $after > $before} {
      eco_say [format "%s: hold %.3f ns, behind %s on trial: hold %.3f to %.3f ns, setup\
        %.3f ns in this session" $name $hold $master $before $after $setup]
      return $master
    }
    # taken out again: the endpoint back on its net, the gate and its new net removed
    set new_net [$iterm getNet]
    set gate [[eco_driver $new_net] getInst]
    $iterm disconnect
    $iterm connect $old_net
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $new_net
    eco_say [format "%s: %s on trial gave hold %.3f ns (%.3f before), setup %.3f ns; taken out" \
      $name $master $after $before $setup]
  }
  return ""
}

proc eco_hold_gates {endpoints delays margin} {
  if {![dict size $delays]} {
    error "eco: no delay gate measured for hold"
  }
  set index 0
  set skipped 0
  foreach item $endpoints {
    lassign $item name hold setup
    # the smallest gate that covers the shortfall, or the largest and more after it
    set need [expr {$margin - $hold}]
    set chosen {}
    set cost 0.0
    while {$need > 0 && [llength $chosen] < 3} {
      dict for {master delay} $delays {
        lassign $delay fast slow
        set pick $master
        if {$fast >= $need} break
      }
      lassign [dict get $delays $pick] fast slow
      lappend chosen $pick
      set need [expr {$need - $fast}]
      set cost [expr {$cost + $slow}]
    }
    if {$setup - $cost < 0} {
      # A smaller gate that the design has no instance of could not be measured: it is
      # put in and kept if the endpoint's setup stays at or over zero and its hold gets
      # better in this session (the pod's first rounds used the largest gate alone, so
      # the smaller ones were never there to measure)
      set tried [eco_hold_trial $name $hold $delays ${::eco_prefix}hold_$index]
      if {$tried ne ""} {
        incr index
        continue
      }
      eco_say [format "%s: hold %.3f ns left, setup %.3f ns cannot take %s" \
        $name $hold $setup [join $chosen ", "]]
      incr skipped
      continue
    }
    foreach master $chosen {
      set iterm [$::block findITerm $name]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $master -net [[$iterm getNet] getName] -load_pins [list $name] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name ${::eco_prefix}hold_$index
      incr index
    }
    eco_say [format "%s: hold %.3f ns, setup %.3f ns, behind %s" $name $hold $setup [join $chosen ", "]]
  }
  eco_say "$index delay gates for hold, $skipped endpoints left"
}

# 6. ANTENNAS
proc eco_antenna_gates {report} {
  check_antennas -report_file $report
  set found [dict create]
  set net ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} {
      dict set found $net $pin 1
    }
  }
  close $handle
  return $found
}

proc eco_net_box {net margin} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} {
    return {1 1 0 0}
  }
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# The router stopped (DRT-1010, "unsupported non-orthogonal wire") on reading back the
# wires of nets at macro pins inside the area of the nets that it routed again, on the
# fourth pass's routed pod (ten SRAM pin nets) and top (twelve at pod and SRAM pins),
# though a decode of those wires in the database finds no diagonal step. Nets at macro
# pins inside the bounding box, widened by ECO_MACRO_REACH (um), of a changed net's pins
# are therefore routed again in full, or every net at a macro pin or a port if it is
# "all", or none of them if it is "none"; and so is any net whose wire has a diagonal step (none on the fourth pass's
# databases). Where the router still stops so, the nets that it names are routed again
# in full too (eco_detailed_route, up to ECO_ROUTE_ATTEMPTS attempts).
proc eco_non_orthogonal {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {[llength $last] && [lindex $point 0] != [lindex $last 0]
          && [lindex $point 1] != [lindex $last 1]} {
        return 1
      }
      dict set points [$decoder getJunctionId] $point
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set id [$decoder getJunctionValue]
      set last [expr {[dict exists $points $id] ? [dict get $points $id] : {}}]
    } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_SHORT
              || $op == $::odb::dbWireDecoder_VWIRE} {
      set last {}
    }
  }
  return 0
}

# PORT SHAPES
proc eco_move_pins {path} {
  set shapes [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name layer x0 y0 x1 y1
    dict lappend shapes $name [list $layer $x0 $y0 $x1 $y1]
  }
  close $handle
  set tech [[ord::get_db] getTech]
  set moved 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $shapes $name]} continue
    set now {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend now [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $now] eq [lsort [dict get $shapes $name]]} continue
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $shapes $name] {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus FIRM
    # a port taken off its net and put back marks the net for the incremental route
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $bterm disconnect
      $bterm connect $net
      dict set ::eco_pin_nets [$net getName] 1
    }
    incr moved
  }
  eco_say "pins: $moved ports moved to their shapes in $path"
}
set eco_pin_nets [dict create]

proc eco_place_and_route {before tag} {
  lassign $before old_insts old_nets
  # new and resized cells are placed, the rest stay where they are and get their own
  # status back afterwards: the top's clock trunk cells are FIRM and the macros LOCKED.
  # (A second round on a database whose trunk cells and macros had been left PLACED
  # ended in the router's connectivity error, DRT-0206, on seven wide-wire trunk nets.)
  set held [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name]
        && [lindex [dict get $old_insts $name] 0] eq [[$inst getMaster] getName]} {
      dict set held $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $held {
    [$::block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  # the wires of every net whose pins changed or moved are removed and routed again
  set moved_insts [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_insts $name]
        || [dict get $old_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set moved_insts $name 1
    }
  }
  set dirty 0
  set boxes {}
  set reach $::env(ECO_MACRO_REACH)
  set margin [expr {$reach in {all none} ? 0 : round($reach * $::dbu)}]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $old_nets $name]
      || [dict get $old_nets $name] ne [eco_net_pins $net]
      || [dict exists $::eco_pin_nets $name]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved_insts [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend boxes [eco_net_box $net $margin]
      incr dirty
    }
  }
  # nets under a non-default rule named in ECO_REROUTE_RULES lose their wires and are
  # routed again from their guides: the router reads the top's double-width trunk wires
  # back and writes them with segments missing (eight trunk nets open after the top's
  # first round, found by eco_open_paths)
  set rule_nets 0
  set rules [expr {[info exists ::env(ECO_REROUTE_RULES)] ? $::env(ECO_REROUTE_RULES) : {}}]
  if {[llength $rules]} {
    foreach net [$::block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule eq "NULL" || [$rule getName] ni $rules} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rule_nets
    }
  }
  # macro pins inside the changed nets' reach are routed again with them, and with "all"
  # every net at a macro pin or a port
  set macro_nets 0
  if {$reach eq "all"} {
    foreach bterm [$::block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr macro_nets
    }
  }
  foreach inst [$::block getInsts] {
    if {$reach eq "none" || ![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      if {$reach eq "all"} {
        odb::dbWire_destroy [$net getWire]
        incr macro_nets
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbWire_destroy [$net getWire]
          incr macro_nets
          break
        }
      }
    }
  }
  set diagonal 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[eco_non_orthogonal $net]} {
      odb::dbWire_destroy [$net getWire]
      incr diagonal
    }
  }
  eco_say "$tag: [dict size $moved_insts] cells new, resized or moved, $dirty nets to route\
    again, $macro_nets nets at macro pins or ports in their reach, $diagonal nets with a\
    diagonal step and $rule_nets under a rule routed again"
  # the rule nets have lost their wires above, so a round that changed nothing else
  # still routes them (the top's third round of the unchain pass, with no hold endpoint,
  # had left its 24 trunk nets unrouted)
  if {$dirty + $macro_nets + $diagonal + $rule_nets == 0} {
    global_route -end_incremental
    return
  }
  global_route -end_incremental
  eco_detailed_route $tag
}

# The router's messages go to a file for each attempt. If it stops on wires that it
# cannot read back (DRT-1010), those nets lose their wires and it runs again.
proc eco_detailed_route {tag} {
  for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
    set log $::eco_log_dir/eco_${tag}_route_$attempt.log
    utl::redirectFileBegin $log
    set failed [catch {detailed_route -output_drc $::eco_log_dir/eco_${tag}_drc.rpt -verbose 1} err]
    utl::redirectFileEnd
    set handle [open $log]
    set text [read $handle]
    close $handle
    set lines [split $text \n]
    puts [join [lrange $lines end-30 end] \n]
    if {!$failed} {
      eco_say "$tag: routed at attempt $attempt ($log)"
      set open [eco_open_paths $::block]
      if {[llength $open]} {
        error "eco: $tag: [llength $open] nets have a wire path of one point, a segment\
          lost between the router and the database: [lrange $open 0 19]"
      }
      return
    }
    set nets [dict create]
    foreach line $lines {
      if {[regexp {DRT-1010\].* on net (\S+)\s*$} $line -> name]} {
        dict set nets $name 1
      }
    }
    if {![dict size $nets]} {
      error "eco: detailed route failed: $err ($log)"
    }
    foreach name [dict keys $nets] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    eco_say "$tag: the router stopped on [dict size $nets] wires it could not read\
      ([join [dict keys $nets] {, }]), which lose their wires for attempt [expr {$attempt + 1}]"
  }
  error "eco: detailed route failed $::env(ECO_ROUTE_ATTEMPTS) times"
}

# RUN
# ECO_STEPS picks the steps of this round. A second round with hold and antenna alone,
# on the first round's extracted routes, catches the hold misses that the first
# round's slew repair uncovered (an SRAM address pin whose slow input had stood in for
# a hold delay, -0.63 ns on the pod).
set steps $::env(ECO_STEPS)
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_prefix eco${eco_round}_
eco_read_spef
eco_summary before

# on the extracted wires: the delay gates, then what the later steps act on
set before [eco_snapshot]
global_route -start_incremental
if {"pins" in $steps} {
  eco_move_pins $::env(ECO_PIN_SHAPES)
}
if {"unchain" in $steps} {
  eco_unchain $::env(ECO_UNCHAIN_LENGTH) $::env(ECO_HOLD_MARGIN)
  eco_summary unchain
}
if {"clock_balance" in $steps} {
  eco_clock_balance
  eco_summary clock_balance
}
if {"split" in $steps} {
  # a path freed of one gate may show another behind it
  for {set round 0} {$round < 4} {incr round} {
    if {![eco_split_delay_gates $::env(ECO_HOLD_SPLIT_MARGIN)]} break
  }
  eco_summary split
}
if {"size" in $steps} {
  eco_size_paths $::env(ECO_SIZE_GAIN) $::env(ECO_SIZE_TRIALS) $::env(ECO_HOLD_MARGIN)
  eco_summary size
}
if {"fanout" in $steps} {
  eco_signal_fanout $::env(ECO_MAX_FANOUT) $::env(ECO_FANOUT_BUFFER)
}
if {"electrical" in $steps} {
  eco_slew_buffers [eco_electrical_pins] $::env(ECO_SLEW_BUFFER)
}
set clock_nets [dict create]
if {"clock" in $steps} {
  set clock_nets [eco_clock_slew_nets $::env(ECO_CLOCK_SLEW)]
}
set hold_endpoints {}
if {"hold" in $steps} {
  set hold_endpoints [eco_hold_endpoints $::env(ECO_HOLD_MARGIN)]
  set hold_delays [eco_gate_delays]
}

if {"clock" in $steps} {
  eco_clock_fanout $::env(ECO_MAX_FANOUT)
  eco_clock_buffers $clock_nets $::env(ECO_CLOCK_BUFFER)
}
if {"clock_delay" in $steps} {
  eco_clock_delays $::env(ECO_CLOCK_DELAYS)
}
if {[llength $hold_endpoints]} {
  eco_hold_gates $hold_endpoints $hold_delays $::env(ECO_HOLD_MARGIN)
}
eco_place_and_route $before r${eco_round}_timing
set eco_pin_nets [dict create]

# antennas, on the new routes, until none is left or ECO_ANTENNA_ROUNDS have run
for {set round 1} {"antenna" in $steps && $round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set before [eco_snapshot]
  set gates [eco_antenna_gates $eco_log_dir/eco_r${eco_round}_antennas_$round.log]
  eco_say "round $round: [dict size $gates] nets over the antenna ratio"
  if {![dict size $gates]} break
  global_route -start_incremental
  set index 0
  dict for {net pins} $gates {
    set loads [dict keys $pins]
    lassign [[$block findITerm [lindex $loads 0]] getAvgXY] found x y
    # A buffer on a clock net delays its loads against the rest of the tree (the top's
    # third round put two behind a matcher leaf, 1.4 ns of skew and -0.44 ns of hold on
    # the scan path there), so a clock net gets a diode beside each gate instead
    set db_net [$block findNet $net]
    set clock_net 0
    if {$db_net ne "NULL"} {
      foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set clock_net 1 }
      }
    }
    if {$clock_net} {
      set diode_master [[ord::get_db] findMaster $::env(ECO_ANTENNA_DIODE)]
      foreach load $loads {
        lassign [[$block findITerm $load] getAvgXY] found lx ly
        set diode [odb::dbInst_create $block $diode_master ${eco_prefix}antenna_diode_${round}_$index]
        $diode setLocation $lx $ly
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $db_net
        incr index
      }
      eco_say "$net: [llength $loads] clock gates beside a diode each"
      continue
    }
    insert_buffer -buffer_cell $::env(ECO_ANTENNA_BUFFER) -net $net -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${eco_prefix}antenna_${round}_$index
    eco_say "$net: [llength $loads] gates behind a buffer"
    incr index
  }
  eco_place_and_route $before r${eco_round}_antenna_$round
}

# The result is extracted again in a session of its own (make <level>-eco), then by the
# flow's final report and by sign-off
