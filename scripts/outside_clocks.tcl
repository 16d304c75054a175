set outside_ns $::env(FLAT_OUTSIDE_NS)
record outside_ns $outside_ns

set file [open $::env(FLAT_SDC)]
set text [read $file]
close $file

# The SDC sources the project's at_mean_arrival, which is left out so that the one below stands
set sources [regsub -all -line {^source /opt/signoff/sdc\.tcl[ \t]*$} $text "" text]
if {$sources != 1} {
  error "$::env(FLAT_SDC): expected one 'source /opt/signoff/sdc.tcl', found $sources"
}

# UNCERTAINTY
# The virtual clocks take their real clock's uncertainty, since on output paths they capture
set uncertainty {}
foreach {line check value clock} [regexp -all -inline -line \
    {^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks (\w+)\]} $text] {
  dict set uncertainty $clock $check $value
}

# OUTSIDE CLOCKS
# Each at_mean_arrival of the SDC names a virtual copy of its clock whose latency is the
# neighbours' balanced insertion, in place of the block's own mean arrival. The port delays
# stay as the SDC gives them.
set outside_clocks {}
proc at_mean_arrival {clock} {
  set outside ${clock}_outside
  if {$clock ni $::outside_clocks} {
    # A generated clock has no waveform until it is updated
    sta::update_generated_clks
    set real [get_clocks $clock]
    set waveform {}
    foreach time [$real waveform] {
      lappend waveform [sta::time_sta_ui $time]
    }
    create_clock -name $outside -period [get_property $real period] -waveform $waveform
    set_clock_latency $::outside_ns [get_clocks $outside]
    foreach check {setup hold} {
      if {![dict exists $::uncertainty $clock $check]} {
        error "no $check uncertainty for $clock in $::env(FLAT_SDC)"
      }
      set_clock_uncertainty -$check [dict get $::uncertainty $clock $check] [get_clocks $outside]
    }
    lappend ::outside_clocks $clock
    record outside_clock $outside [get_property $real period] {*}$waveform
  }
  return [list -clock $outside]
}

set rewritten $out/outside.sdc
set file [open $rewritten w]
puts -nonewline $file $text
close $file
read_sdc $rewritten
if {![llength $outside_clocks]} {
  error "$::env(FLAT_SDC) calls at_mean_arrival nowhere"
}
