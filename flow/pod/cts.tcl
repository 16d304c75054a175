# CLOCK BALANCE
# The tree builder builds clk_bit and clk_core apart, and the second pass clocked the
# clk_core registers 0.41 ns before the clk_bit ones on average (0.85 ns of skew between
# the two). Delay cells go in at the earlier clock's pin until the two means agree within
# CLOCK_SKEW_TOLERANCE, so that the crossings and the top see one latency.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc cell_delay {inst} {
  set name [$inst getName]
  return [expr {[get_property [get_pins $name/X] arrival_max_rise] \
    - [get_property [get_pins $name/A] arrival_max_rise]}]
}

set block [ord::get_db_block]
set bit_pins [get_pins [all_registers -clock clk_bit -clock_pins]]
set core_pins [get_pins [all_registers -clock clk_core -clock_pins]]
if {[llength $bit_pins] == 0 || [llength $core_pins] == 0} {
  error "cts: no register clock pins on clk_bit or clk_core"
}
# Each clock pin feeds its tree's root and a balancing branch, over 238 fF of wire on the
# sizing pass's clk_bit. A strong buffer at each pin takes over both, so that the pin's
# own load is one short wire: the pod's constraints drive the pins with sg13g2_buf_4 and
# the top's trunks with sg13g2_buf_16. With the long wire at the clk_bit pin, the two
# domains' mean register arrivals, balanced here to 0.05 ns apart, came 0.29 ns apart in
# the block, counted from each pin's first load (make clock-report, sizing pass;
# runs/unchain_pass.rst). The delay cells of the balance go in ahead of the buffer.
proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach port {clk_bit clk_core} {
  set bterm [$block findBTerm $port]
  insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -net [[$bterm getNet] getName] \
    -location [pin_location $bterm] -buffer_name ${port}_balance_drive
}
estimate_parasitics -placement

set gap [expr {[mean_arrival $bit_pins] - [mean_arrival $core_pins]}]
set tolerance $::env(CLOCK_SKEW_TOLERANCE)
puts [format "cts: clk_bit registers %.3f ns, clk_core registers %.3f ns" \
  [mean_arrival $bit_pins] [mean_arrival $core_pins]]

if {abs($gap) > $tolerance} {
  if {$gap > 0} {
    set port clk_core
    set early_pins $core_pins
    set late_pins $bit_pins
  } else {
    set port clk_bit
    set early_pins $bit_pins
    set late_pins $core_pins
  }
  # the delay cells drive the short wire to the pin's strong buffer
  set bterm [$block findBTerm $port]
  set location [pin_location $bterm]
  set added {}
  while {1} {
    set target [mean_arrival $late_pins]
    if {$target - [mean_arrival $early_pins] < $tolerance} break
    set inst [$block findInst [get_full_name [insert_buffer \
      -buffer_cell [lindex $::env(CLOCK_DELAY_CELLS) 0] -net [[$bterm getNet] getName] \
      -location $location -buffer_name ${port}_balance]]]
    set fitted 0
    foreach cell $::env(CLOCK_DELAY_CELLS) {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      if {[mean_arrival $early_pins] - [mean_arrival $late_pins] < $tolerance} {
        set fitted 1
        break
      }
    }
    if {!$fitted} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    lappend added [[$inst getMaster] getName]
  }
  puts [format "cts: %s delayed by %s, registers now %.3f ns (clk_bit) and %.3f ns (clk_core)" \
    $port [join $added ", "] [mean_arrival $bit_pins] [mean_arrival $core_pins]]
}

# REPAIR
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
# The resizer strings chains of rebuffer cells on paths that it then leaves failing (33
# chains of 3 to 33 buffers on the sizing pass's routed pod): they come out here, as
# far as the hold margin allows, as in the routed-database ECO (flow/eco_unchain.tcl)
proc eco_say {text} {
  puts "cts: $text"
}
set ::block $block
source $::env(FLOW_ROOT)/flow/eco_unchain.tcl
eco_unchain $::env(ECO_UNCHAIN_LENGTH) $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
