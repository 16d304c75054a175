set failures 0
proc fail {message} {
  incr ::failures
  puts "SDC CHECK FAIL: $message"
}

# HANDED-OVER VIEWS
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# FILES OUTSIDE THE SDC
# The integrator has none of the project's helpers, so the SDC may read no other file
rename ::source ::check_source
proc ::source {args} {
  error "sources [lindex $args end], which is not handed over"
}

# LOAD
# OpenSTA only warns when a query matches nothing, and drops the constraint, so every
# warning while the file loads counts as a failure
set sdc_name [file tail $::env(CHECK_SDC)]
set ::sta_continue_on_error 0
sta::redirect_string_begin
set status [catch {read_sdc $::env(CHECK_SDC)} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  fail "$sdc_name does not load: $message"
}
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "$sdc_name: $line"
  }
}
rename ::source {}
rename ::check_source ::source
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(CHECK_SPEF)

# SAME TIMING AS THE SESSION THAT WROTE IT
source $::env(FLOW_ROOT)/scripts/timing_summary.tcl
timing_summary $::env(CHECK_SUMMARY)

proc read_summary {path} {
  set values {}
  set handle [open $path]
  foreach line [split [string trim [read $handle]] "\n"] {
    set words [split $line " "]
    dict set values [join [lreplace $words 2 2] " "] [lindex $words 2]
  }
  close $handle
  return $values
}
set written [read_summary $::env(CHECK_EXPECTED)]
set loaded [read_summary $::env(CHECK_SUMMARY)]
foreach key [lsort -unique [concat [dict keys $written] [dict keys $loaded]]] {
  if {![dict exists $loaded $key]} {
    fail "$key [dict get $written $key] ns where it was written, not found here"
  } elseif {![dict exists $written $key]} {
    fail "$key [dict get $loaded $key] ns here, not found where it was written"
  } elseif {abs([dict get $loaded $key] - [dict get $written $key]) > 1e-4} {
    fail "$key [dict get $loaded $key] ns here, [dict get $written $key] ns where it was written"
  }
}

if {$failures} {
  puts "SDC CHECK FAIL: $sdc_name, $failures failures"
  exit 1
}
puts "SDC CHECK PASS: $sdc_name loads alone and times as written ([dict size $written] figures)"
