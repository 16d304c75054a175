# CLOCK FANOUT
# The tree builder left the result FIFO's gate roots with 16 sinks each, twice the cells'
# fanout limit. Such a buffer now drives its loads through copies of itself, each taking a
# group of neighbours up to the limit.
set block [ord::get_db_block]
set limit $::env(CLOCK_MAX_FANOUT)
set splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] $x $y]
  }
  if {[llength $loads] <= $limit} continue
  set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
  set loads [lsort -integer -index 1 $loads]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach load $group {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] \
      [ord::dbu_to_microns [expr {$y / [llength $group]}]]]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -net [$net getName] \
      -load_pins [lmap load $group {lindex $load 0}] -location $location \
      -buffer_name [$inst getName]_split
    incr splits
  }
}
puts "cts: $splits buffers split clock nets over a fanout of $limit"

# LEAF BUFFERS BACK BESIDE THEIR MUX
# The tree builder moves the root driver of each net that it builds to the middle of the
# net's sinks: on the fourth pass core_leaf_cell stood 450 um and bit_leaf_cell 370 um
# from the root muxes that clock_trunks.tcl had put them beside, so the muxes, the
# weakest cells of the tree (sg13g2_mux2_2), drove those wires, and the divider flops on
# the clk_bit root saw 276 ps of slew at the typical corner against 150 ps allowed. A
# leaf buffer that a root mux drives goes back beside the mux; the detailed placement at
# the end of this step legalizes it.
foreach leaf {bit_leaf bit_phase core_leaf core_gated cfg_leaf cfg_gated} {
  set inst [$block findInst ${leaf}_cell]
  if {$inst eq "NULL"} continue
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match u_clock_reset.u_*_clock_mux.u_cell [$driver getName]]} continue
  lassign [$inst getLocation] x0 y0
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  puts [format "cts: %s back beside %s, from %.0f um away" [$inst getName] [$driver getName] \
    [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]]
}

source $::env(ENGINE_DIR)/leaf_delay.tcl

# Port budgets count from the mean clock arrival, which exists only now, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# A run on a design known to miss by far can repair one side alone (REPAIR_SETUP=0 or
# REPAIR_HOLD=0, with SKIP_INCREMENTAL_REPAIR=1), which keeps the tree step short
if {$::env(REPAIR_SETUP) && $::env(REPAIR_HOLD)} {
  repair_timing_helper
} elseif {$::env(REPAIR_SETUP)} {
  repair_timing_helper -setup
} elseif {$::env(REPAIR_HOLD)} {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
