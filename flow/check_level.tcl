source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LEVEL_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
set mode [file rootname [file tail $::env(LEVEL_MODE_SDC)]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  incr ::failures
  puts "CHECK FAIL: $message"
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_list {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# CONSTRAINTS THAT MATCH NOTHING
namespace eval ::check {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::check::COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      ::fail "COMMAND [lindex $args end] matches nothing"
    }
    return $found
  }]
}

read_sdc $::env(LEVEL_MODE_SDC)

# UNCONSTRAINED ENDPOINTS AND CLOCKING
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
puts $setup_text
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (is|are) (\d+) (.*)\.$} $line -> - count what]} {
    fail "$mode: $count $what"
  }
}

# SLACK AT THE CHECKED STAGE
set summary [open $::env(LEVEL_REPORTS)/timing_$mode.txt w]
foreach scene [sta::scenes] {
  set corner_name $scene
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set paths [find_timing_paths -path_group $clock_name -scenes $corner_name -sort_by_slack \
      -group_path_count 1 -path_delay max]
    if {![llength $paths]} continue
    set slack [get_property [lindex $paths 0] slack]
    puts $summary [format "setup %-6s %-8s %-10s %8.3f" $mode $corner_name $clock_name $slack]
  }
}
close $summary
puts [exec cat $::env(LEVEL_REPORTS)/timing_$mode.txt]

# Worst paths at the first (slow) corner, with their logic depth in cells other than
# registers and buffers
set worst [open $::env(LEVEL_REPORTS)/worst_$mode.txt w]
foreach clock [all_clocks] {
  foreach path [find_timing_paths -path_group [get_name $clock] -scenes [lindex [sta::scenes] 0] \
      -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -path_delay max] {
    set cells 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set cell_name [get_property [get_cells -of_objects $pin] ref_name]
      if {![regexp {^sg13g2_(buf|s?df|dly)} $cell_name]} {
        incr cells
      }
    }
    puts $worst [format "%-8s %8.3f %3d %s -> %s" [get_name $clock] [get_property $path slack] \
      $cells [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $worst
sta::redirect_file_begin $::env(LEVEL_REPORTS)/paths_$mode.txt
report_checks -path_delay max -group_path_count 5 -scenes [lindex [sta::scenes] 0] -fields {fanout}
sta::redirect_file_end

if {!$::env(LEVEL_LAYOUT)} {
  puts "check_level $mode: $failures failures"
  exit [expr {$failures > 0}]
}

# MACROS
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "$name is turned by 90 degrees ([$inst getOrient])"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "$name is off the site and row grid at [box_list $box]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set one [$first getBBox]
    set other [$second getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
        [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# SUPPLIES
# Cells added since the power grid are joined by the level's own connection rules first,
# so what stays open is a pin that no rule covers
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "$unconnected supply pins in all have no supply net"
}
# Before detailed placement the cells are off their rows, so only the grid itself is checked
set grid_options {}
if {[string compare $::env(LEVEL_STAGE) 3_5] < 0} {
  set grid_options -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
    fail "grid of [$net getName]: $message"
  }
}

# REPORT FOR THE FLOORPLAN CHECK
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
  return "\[[join $items ", "]\]"
}

proc side_of {box die} {
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc design_area {target_block} {
  set cells 0
  set macro_area 0
  foreach inst [$target_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set cells [expr {$cells + $area}]
    }
  }
  set core_box [$target_block getCoreArea]
  set core_area [expr {[$core_box dx] * double([$core_box dy])}]
  return [list [expr {$cells / $core_area}] [expr {$macro_area / $core_area}]]
}

# The outline is sized from synthesis, so utilization is read as the floorplan starts
# (2_1) and again with scan flops and the grid (2_floorplan)
set initial_db [odb::dbDatabase_create]
odb::read_db $initial_db $::env(RESULTS_DIR)/2_1_floorplan.odb
lassign [design_area [[$initial_db getChip] getBlock]] initial_cells initial_macros
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
lassign [design_area [[$floorplan_db getChip] getBlock]] floorplan_cells floorplan_macros
lassign [design_area $block] placed_cells placed_macros

set die [$block getDieArea]
set pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set entry "{\"name\": [json_string [$bterm getName]], \"net\": [json_string [[$bterm getNet] getName]],\
        \"layer\": [json_string [[$box getTechLayer] getName]], \"side\": [json_string [side_of $box $die]],\
        \"box\": [json_list [box_list $box]]}"
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $entry
      } else {
        lappend pins $entry
      }
    }
  }
}

set macro_entries {}
foreach inst $macros {
  lappend macro_entries "{\"name\": [json_string [$inst getName]], \"master\": [json_string [[$inst getMaster] getName]],\
    \"orientation\": [json_string [$inst getOrient]], \"box\": [json_list [box_list [$inst getBBox]]]}"
}

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages "{\"soft\": [expr {[$blockage isSoft] ? "true" : "false"}], \"box\": [json_list [box_list [$blockage getBBox]]]}"
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_df} $master_name]} {
    lappend plain_flops [json_string "[$inst getName] $master_name"]
  }
}

set routed_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    set layer_name [[$shape getTechLayer] getName]
    if {$layer_name ni $routed_layers} {
      lappend routed_layers $layer_name
    }
  }
}

set report [open $::env(LEVEL_REPORTS)/floorplan.json w]
puts $report "{
  \"level\": [json_string $::env(LEVEL)],
  \"stage\": [json_string $::env(LEVEL_STAGE)],
  \"die\": [json_list [box_list $die]],
  \"core\": [json_list [box_list $core]],
  \"utilization\": {\"floorplan\": [expr {$initial_cells + $initial_macros}],\
 \"floorplan_scan\": [expr {$floorplan_cells + $floorplan_macros}],\
 \"placed\": [expr {$placed_cells + $placed_macros}], \"macros\": $placed_macros},
  \"halo\": [json_list $::env(MACRO_PLACE_HALO)],
  \"routing_layers\": {\"min\": [json_string $::env(MIN_ROUTING_LAYER)], \"max\": [json_string $::env(MAX_ROUTING_LAYER)],\
 \"used\": [json_list [lmap layer $routed_layers {json_string $layer}]]},
  \"scan_flops\": $scan_flops,
  \"plain_flops\": [json_list $plain_flops],
  \"macros\": [json_list $macro_entries],
  \"blockages\": [json_list $blockages],
  \"pins\": [json_list $pins],
  \"supply_pins\": [json_list $supply_pins]
}"
close $report

puts "check_level $mode: $failures failures"
exit [expr {$failures > 0}]
