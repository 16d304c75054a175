# Clock arrivals at a register's clock pin, shared by the clock report (clock_sinks.tcl)
# and the clock tree probe (cts_probe.tcl)

# The transition that clocks the register: rising unless its clock-to-output arc starts on a fall
proc active_transition {vertex} {
  set transition rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $transition
}

# {clock {early late}}: arrival of the transition less the time of the clock edge that caused it.
# Generated clocks carry their source latency, so every figure counts from the clk_bit port.
proc clock_arrivals {pin transition} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $time
      } else {
        dict set found $clock $side [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
    }
    $paths finish
  }
  return $found
}
