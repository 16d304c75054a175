set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_spacing [expr {round($::env(CLOCK_TRUNK_SPACING) * $dbu)}]

proc trunk_error {message} {
  error "clock_trunks: $message"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    trunk_error "no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    trunk_error "no cell $name"
  }
  return $master
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    trunk_error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    trunk_error "net $name exists already"
  }
  $net setSigType CLOCK
  lappend ::trunk_nets $net
  return $net
}

# One cell at (x, y), its input on net and its output on a new net named after it.
# The cell takes a suffix, because a netlist may not give a cell and a net one name.
proc clock_cell {master name x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] $master ${name}_cell]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [clock_net $name]
  [$inst findITerm X] connect $output
  return $output
}

# Buffers evenly along a straight run from (x0, y0) to (x1, y1), the last one at the end
proc trunk_run {name input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $::trunk_spacing)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $count}]
    set net [clock_cell $::trunk_master ${name}_$step $x $y $net]
  }
  return $net
}

proc inst_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Mean lead of the clk_bit pins over the clk_core pins
proc trunk_gap {bit_pins core_pins} {
  set gap 0.0
  foreach bit $bit_pins core $core_pins {
    set gap [expr {$gap + [get_property $core arrival_max_rise] - [get_property $bit arrival_max_rise]}]
  }
  return [expr {$gap / [llength $bit_pins]}]
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# H-tree from one root net to one clock pin on each of the four pods, in the row at y
proc build_trunk {name root pins x_head y_head y} {
  set pin_xs [lmap pin $pins {pin_x $pin}]
  set west_tap [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2}]
  set east_tap [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2}]
  set middle [expr {($west_tap + $east_tap) / 2}]

  set head [clock_cell $::trunk_master ${name}_head $x_head $y_head $root]
  set center [trunk_run ${name}_drop $head $x_head $y_head $middle $y]
  set taps [list \
    [trunk_run ${name}_west $center $middle $y $west_tap $y] \
    [trunk_run ${name}_east $center $middle $y $east_tap $y]]

  foreach pin $pins pin_x $pin_xs tap [list 0 0 1 1] {
    set pod [[$pin getInst] getName]
    set tap_x [lindex [list $west_tap $east_tap] $tap]
    set branch [trunk_run ${name}_$pod [lindex $taps $tap] $tap_x $y $pin_x $y]
    $pin disconnect
    $pin connect $branch
  }
}

# PODS AND ROOTS
set pods {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "decode_pod"} {
    lappend pods [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $pods] != 4} {
  trunk_error "found [llength $pods] decode_pod instances, the H-tree needs four"
}
set pods [lmap pair [lsort -integer -index 0 $pods] {lindex $pair 1}]

set pod_top 0
foreach clock {clk_bit clk_core} {
  set ${clock}_pins {}
}
foreach pod $pods {
  set pod_top [expr {max($pod_top, [[$pod getBBox] yMax])}]
  foreach clock {clk_bit clk_core} {
    set pin [$pod findITerm $clock]
    if {$pin eq "NULL"} {
      trunk_error "[$pod getName] has no pin $clock"
    }
    lappend ${clock}_pins $pin
  }
}

set bit_mux  [find_inst u_clock_reset.u_bit_clock_mux.u_cell]
set core_mux [find_inst u_clock_reset.u_core_clock_mux.u_cell]
set cfg_mux  [find_inst u_clock_reset.u_cfg_clock_mux.u_cell]
set core_buffer [find_inst u_clock_reset.u_core_clock_buffer.u_cell]
set bit_root  [pin_net $bit_mux X]
set core_root [pin_net $core_mux X]
set cfg_root  [pin_net $cfg_mux X]
set ::trunk_master [find_master $::env(CLOCK_TRUNK_BUFFER)]
set leaf_master [find_master $::env(CLOCK_LEAF_BUFFER)]
set ::trunk_nets {}

# TRUNK ROWS
# The two trunks run in the first two rows above the pods, clk_bit below clk_core
set row_ys {}
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y >= $pod_top} {
    lappend row_ys $row_y
  }
}
set row_ys [lsort -integer -unique $row_ys]
if {[llength $row_ys] < 2} {
  trunk_error "no rows above the pods"
}
lassign $row_ys bit_row core_row

# LEAF ROOTS
# The top's own sinks move behind buffers at their root mux, where the leaf trees start:
# the flops on one, the clock gates and SRAMs on another, so that each tree can be
# delayed on its own into the pods' window after the tree. On clk_bit only the divider
# flops stay on the root itself; the rest of its sinks (the divider's run flop and reset
# synchronizer) go on bit_leaf, and the flops that drive the phase ports
# (CLOCK_PORT_FLOPS) on a leaf of their own. leaf_delay.tcl delays both into the window
# like the others: on the early root the phase flops missed output hold and the
# shift-mode port skew by 3 ns, and with bit_leaf alone early the clk_bit registers'
# mean, from which the phase ports' budgets count, lay 2.7 ns before the phase flops.
set dividers {}
foreach buffer {u_core_clock_buffer u_cfg_clock_buffer} {
  set divided [pin_net [find_inst u_clock_reset.$buffer.u_cell] A]
  foreach iterm [$divided getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend dividers [$iterm getInst]
    }
  }
}
if {[llength $dividers] != 2} {
  trunk_error "found [llength $dividers] divider flops ahead of the clock buffers"
}

set leaf_nets {}
foreach root [list $bit_root $core_root $cfg_root] mux [list $bit_mux $core_mux $cfg_mux] \
        name {bit core cfg} {
  set flops {}
  set gated {}
  set phase {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst in $dividers} continue
    if {[[$inst getMaster] getName] eq "decode_pod"} continue
    set port_flop 0
    foreach pattern $::env(CLOCK_PORT_FLOPS) {
      if {[string match $pattern [$inst getName]]} {
        set port_flop 1
      }
    }
    if {$name eq "bit" && $port_flop} {
      lappend phase $iterm
    } elseif {$name ne "bit" && ([$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock])} {
      lappend gated $iterm
    } else {
      lappend flops $iterm
    }
  }
  if {[llength $flops] + [llength $gated] == 0} {
    trunk_error "[$root getName] drives none of the top's sinks"
  }
  if {$name eq "bit" && [llength $phase] != [llength $::env(CLOCK_PORT_FLOPS)]} {
    trunk_error "found [llength $phase] of the [llength $::env(CLOCK_PORT_FLOPS)] phase port flops on the clk_bit root"
  }
  set box [$mux getBBox]
  foreach loads [list $flops $gated $phase] leaf [list ${name}_leaf ${name}_gated ${name}_phase] {
    if {[llength $loads] == 0} continue
    set net [clock_cell $leaf_master $leaf [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $root]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaf_nets $net
  }
}

# DELAY MATCH ON CLK_BIT
# clk_core leaves the clk_bit root through the divider flop, its clock buffer and its root
# mux. The clk_bit trunk starts behind delay cells, a copy of the buffer and a copy of the
# mux, all after the divider's tap, so that both trunks start together. The copied mux
# takes the test clock under test_mode as the original does, which keeps both trunks
# matched in shift too.
set box [$core_buffer getBBox]
set ::match_x [expr {[$box xMax] + 20 * $dbu}]
set ::match_y [$box yMin]
set ::match_cells {}
set ::match_end [clock_net clock_match_delay]
set buffered [clock_cell [$core_buffer getMaster] clock_match_buffer $::match_x $::match_y $::match_end]
set mux [odb::dbInst_create $block [$core_mux getMaster] clock_match_mux_cell]
$mux setLocation $::match_x $::match_y
$mux setPlacementStatus PLACED
[$mux findITerm A0] connect $buffered
[$mux findITerm A1] connect [pin_net $core_mux A1]
[$mux findITerm S] connect [pin_net $core_mux S]
set bit_start [clock_net clock_match]
[$mux findITerm X] connect $bit_start

# Delay cells from the clk_bit root to the match buffer, in place of the ones before
proc match_chain {root masters} {
  foreach inst $::match_cells {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne $::match_end} {
      set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $net]
      odb::dbNet_destroy $net
    }
  }
  set ::match_cells {}
  set net $root
  foreach master $masters {
    set index [llength $::match_cells]
    set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] clock_match_delay_${index}_cell]
    $inst setLocation $::match_x $::match_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    if {$index == [llength $masters] - 1} {
      set net $::match_end
    } else {
      set net [clock_net clock_match_delay_$index]
    }
    [$inst findITerm X] connect $net
    lappend ::match_cells $inst
  }
}

# TRUNKS
set box [$core_mux getBBox]
set head_x [expr {([$box xMin] + [$box xMax]) / 2}]
set head_y [$box yMin]
build_trunk trunk_bit $bit_start $clk_bit_pins $head_x $head_y $bit_row
build_trunk trunk_core $core_root $clk_core_pins $head_x [expr {$head_y + $core_row - $bit_row}] $core_row

# MATCH THE DELAY CELLS
# One cell or a pair from the list, whichever brings the placed arrivals at the pods' two
# clock pins closest. The pins differ in load, so the heads alone are not enough. Clock
# wires are estimated on the trunks' layer from here on, the tree builder's included.
set_wire_rc -clock -layer $::env(CLOCK_TRUNK_LAYER)
set_propagated_clock [all_clocks]
set bit_ends  [lmap pin $clk_bit_pins {inst_pin $pin}]
set core_ends [lmap pin $clk_core_pins {inst_pin $pin}]
set cells $::env(CLOCK_MATCH_CELLS)
set choices [lmap cell $cells {list $cell}]
foreach first $cells {
  foreach second [lrange $cells [lsearch -exact $cells $first] end] {
    lappend choices [list $first $second]
  }
}
set best ""
foreach choice $choices {
  match_chain $bit_root $choice
  estimate_parasitics -placement
  set gap [trunk_gap $bit_ends $core_ends]
  if {$best eq "" || abs($gap) < abs($best_gap)} {
    set best $choice
    set best_gap $gap
  }
  if {[llength $choice] == 1 && abs($best_gap) < $::env(CLOCK_MATCH_TOLERANCE)} break
}
match_chain $bit_root $best
global_connect

# Legalized here and held, so that the tree builder and repair leave them where they are
detailed_placement
set held {}
set leaf_names [lmap net $leaf_nets {$net getName}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match trunk_* $name] || [string match clock_match* $name] || $name in $leaf_names} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
estimate_parasitics -placement
set gap [trunk_gap $bit_ends $core_ends]
puts [format "clock_trunks: match cells %s, pods' clock pins %.3f ns apart (%d cells held)" $best $gap [llength $held]]
unset_propagated_clock [all_clocks]

# NON-DEFAULT RULE
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# LEAF TREES
# The tree builder is given the leaf roots and every gated net behind them; the trunks,
# the clk_bit root with its divider flops and anything not listed are left as they stand
set tree_nets {}
set pending $leaf_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
      lappend pending [$gated getNet]
    }
  }
}
# Names are passed as the tree builder splits them, on spaces, with their escapes intact
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
puts "clock_trunks: [llength $::trunk_nets] nets on the trunk rule, [llength $tree_nets] nets for the tree builder"
