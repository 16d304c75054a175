proc timing_summary {path} {
  set lines {}
  foreach check {setup hold} delay {max min} {
    lappend lines [format "%s wns %.4f" $check [worst_slack -$delay]]
    lappend lines [format "%s tns %.4f" $check [total_negative_slack -$delay]]
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
      # A netlist read from Verilog and one read from the database escape names differently
      set endpoint [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
      lappend lines [format "%s group %.4f %s" $check [get_property $path_end slack] $endpoint]
    }
  }
  set summary [open $path w]
  puts $summary [join [lsort $lines] "\n"]
  close $summary
}
