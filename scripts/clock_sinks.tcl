source [file join [file dirname [info script]] clock_arrivals.tcl]

proc group_of {name} {
  foreach pod $::pods {
    if {[string match $pod/* $name]} { return $pod }
  }
  return top
}

# SINKS
# Path iterators see only arrivals that a search has found
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set sinks [open $out/sinks.txt w]
set count 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set transition [active_transition [lindex [$pin vertices] 0]]
  set arrivals [clock_arrivals $pin $transition]
  if {![dict size $arrivals]} {
    incr unclocked
  }
  dict for {clock times} $arrivals {
    if {![dict exists $times min] || ![dict exists $times max]} continue
    puts $sinks [format "%s %s %.4f %.4f %s %s" [group_of $name] $clock \
      [dict get $times min] [dict get $times max] [get_property [get_cells -of_objects $pin] ref_name] $name]
    incr count
  }
}
close $sinks
record sinks $count
record unclocked_sinks $unclocked

# POD CLOCK INPUTS
# The first cells behind each pod clock pin stand for the pin, which has no timing node of its own
foreach pod $pods {
  foreach port {clk_bit clk_core} {
    set loads 0
    foreach pin [get_pins -of_objects [get_nets $pod/$port]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      dict for {clock times} [clock_arrivals $pin rise] {
        record trunk $pod $port $clock [format %.4f [dict get $times min]] [format %.4f [dict get $times max]] \
          [get_full_name $pin]
        incr loads
      }
    }
    if {!$loads} {
      record trunk $pod $port none
    }
  }
}
