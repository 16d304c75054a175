# PORT PATHS
# Path ends die with the next search, so each is read before its report is written
set report [open $out/port_paths.txt w]
close $report
foreach direction {input output} {
  if {$direction eq "input"} {
    set through [list -from [all_inputs -no_clocks]]
  } else {
    set through [list -to [all_outputs]]
  }
  foreach side {max min} check {setup hold} {
    set worst {}
    foreach path [find_timing_paths {*}$through -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    if {![llength $worst]} {
      record port $direction $check none
      continue
    }
    set worst [lindex [lsort -real -index 0 $worst] 0]
    record port $direction $check [format %.4f [lindex $worst 0]] {*}[lrange $worst 1 end]
    report_checks {*}$through -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded >> $out/port_paths.txt
  }
}
