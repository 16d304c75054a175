set out $::env(FLAT_OUT)
set corner $::env(FLAT_CORNER)
set task $::env(FLAT_TASK)
file mkdir $out
set summary [open $out/summary.txt w]

proc record {args} {
  puts $::summary [join $args " "]
  flush $::summary
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# INPUTS
set missing 0
foreach name {FLAT_TOP_NETLIST FLAT_POD_NETLIST FLAT_TOP_SPEF FLAT_POD_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    record missing $name $::env($name)
    incr missing
  }
}
if {$missing} {
  error "$missing inputs missing"
}
record data $::env(FLAT_DATA)
record task $task
record mode $::env(FLAT_MODE)
record corner $corner

# LIBRARIES
# One corner per session: with two loaded, a divided clock's latency mixes them
# The kit characterizes the fast corner at -40 C for cells and -55 C for SRAMs
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    record missing library $library
    error "no Liberty file $library"
  }
  read_liberty $library
  record library $library
}

# NETLISTS
read_verilog $::env(FLAT_POD_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design decode_engine

set black_boxes 0
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] in {"" NULL}} {
    record black_box [get_full_name $instance] [get_property $instance ref_name]
    incr black_boxes
  }
}
record black_boxes $black_boxes

set pods {}
foreach pod [get_cells -quiet -filter "ref_name == decode_pod" *] {
  lappend pods [get_full_name $pod]
}
set pods [lsort $pods]
record pods {*}$pods
if {![llength $pods]} {
  error "no decode_pod instance in $::env(FLAT_TOP_NETLIST)"
}

# PARASITICS
# Each pod instance takes the pod's own SPEF under its path
read_spef $::env(FLAT_TOP_SPEF)
foreach pod $pods {
  read_spef -path $pod $::env(FLAT_POD_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver that loads nothing has no wire to extract, so it is listed but not counted
proc has_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1
  }
  set loaded 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { set loaded 1 }
  }
  $edges finish
  return $loaded
}

set section ""
set listed {}
set unloaded {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated_drivers
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial_drivers
  } elseif {$section ne "" && [string trim $line] ne ""} {
    if {[has_loads [string trim $line]]} {
      dict lappend listed $section [string trim $line]
    } else {
      dict incr unloaded $section
    }
    continue
  } else {
    continue
  }
  dict set listed $section {}
  dict set unloaded $section 0
}
foreach key {unannotated_drivers partial_drivers} {
  if {![dict exists $listed $key]} {
    error "report_parasitic_annotation gave no count of $key"
  }
  record $key [llength [dict get $listed $key]]
  record unloaded_$key [dict get $unloaded $key]
}
set report [open $out/annotation.txt w]
puts $report $annotation
close $report

# CONSTRAINTS
# The port budgets follow the built tree: at_mean_arrival reads the propagated latencies
set ::clock_tree_built 1
if {$task eq "ports"} {
  source $::env(FLOW_ROOT)/scripts/outside_clocks.tcl
} else {
  read_sdc $::env(FLAT_SDC)
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
record clocks {*}[lsort $clocks]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# SLACK
foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  record ${check}_groups [llength $paths]
  foreach path $paths {
    record path $check [format %.4f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
  if {$task eq "ports"} continue
  record ${check}_wns [ns [sta::worst_slack_cmd $side]]
  record ${check}_tns [ns [sta::total_negative_slack_cmd $side]]
}

if {$task eq "ports"} {
  source $::env(FLOW_ROOT)/scripts/port_paths.tcl
  record done
  exit
}

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} > $out/hold_paths.txt

# CROSSINGS INSIDE THE PODS
if {[llength [get_clocks -quiet clk_bit]] && [llength [get_clocks -quiet clk_core]]} {
  set crossing_report [open $out/crossing_paths.txt w]
  close $crossing_report
  set pod_registers {}
  foreach clock {clk_bit clk_core} {
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
      dict lappend pod_registers [lindex [split [get_full_name $cell] /] 0] $clock $cell
    }
  }
  foreach pod $pods {
    foreach clock {clk_bit clk_core} {
      set registers($clock) {}
    }
    if {[dict exists $pod_registers $pod]} {
      foreach {clock cell} [dict get $pod_registers $pod] {
        lappend registers($clock) $cell
      }
    }
    foreach {from to} {clk_bit clk_core clk_core clk_bit} {
      foreach side {max min} check {setup hold} {
        set paths {}
        if {[llength $registers($from)] && [llength $registers($to)]} {
          set paths [find_timing_paths -from $registers($from) -to $registers($to) \
            -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        }
        if {![llength $paths]} {
          record crossing $pod $from $to $check none
          continue
        }
        set path [lindex $paths 0]
        record crossing $pod $from $to $check [format %.4f [get_property $path slack]] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
        report_checks -from $registers($from) -to $registers($to) -path_delay $side \
          -format full_clock_expanded -fields {slew cap fanout} >> $out/crossing_paths.txt
      }
    }
  }
}

if {$::env(FLAT_CLOCKS)} {
  source $::env(FLOW_ROOT)/scripts/clock_sinks.tcl
}
record done
