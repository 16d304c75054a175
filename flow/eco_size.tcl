# Setup sizing for the routed-database ECO (flow/eco_route.tcl, step "size"), on the
# extracted wires of the routed nets (ECO_SPEF).
#
# The cells on the data paths of the endpoints that miss setup, worst path first, are
# tried one at a time at each larger drive of their own function (sg13g2_buf_1 at
# buf_2, buf_4, buf_8 and buf_16, sg13g2_a21oi_1 at a21oi_2, and so on). A cell keeps
# the size that raises the worst setup slack through it, and through the drivers of its
# inputs (whose load it adds to), by ECO_SIZE_GAIN (ns) at least, and goes back to its
# own size otherwise; a register is a cell like the others here, for the drive of its
# output (sg13g2_sdfrbpq_1 at sdfrbpq_2). Clock gates, latches, delay gates, the cells
# of the clock tree and the masters in DONT_USE_CELLS are left alone: the delay gates
# are the hold step's. No size is kept that leaves the worst hold slack
# through the cell under the hold margin (ECO_HOLD_MARGIN) or under its own worst hold
# slack before, whichever is less. At most ECO_SIZE_TRIALS sizes are tried in all.
#
# The top's worst paths of the tree and hold pass (settings registers into the matcher,
# -0.659 ns at sign-off) ran through five sg13g2_buf_1 fanout buffers at 0.45 to
# 0.65 ns each, driving 50 to 112 fF, and an sg13g2_a21oi_1 at 1.55 ns driving 157 fF.
# The hold slack is this session's, with both corners loaded; on the top it reads hold
# into the divided clocks pessimistically (flow/eco_hold_list.tcl), which only holds
# back some sizes there.

proc eco_size_family {master} {
  # the larger drives of a master's function, smallest first
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return {}
  }
  set dont [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
  set larger {}
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> size]} continue
    if {$size <= $drive || $name in $dont} continue
    lappend larger [list $name $size]
  }
  set names {}
  foreach item [lsort -unique -integer -index 1 $larger] {
    lappend names [lindex $item 0]
  }
  return $names
}

proc eco_size_candidate {inst} {
  # a standard cell that drives no clock net: a gate, a buffer or a register
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    return 0
  }
  set name [get_name $cell]
  if {[string match sg13g2_dl* $name] || [string match *gcp* $name]} {
    return 0
  }
  set odb_inst [$::block findInst [get_full_name $inst]]
  if {$odb_inst eq "NULL" || [[$odb_inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$odb_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    # a register's own clock pin is a load of the tree; a cell on the tree is not sized
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} continue
    return 0
  }
  return 1
}

proc eco_size_metric {inst} {
  # the worst setup slack through the cell's outputs and through its inputs' drivers
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
      continue
    }
    if {$direction ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set worst [expr {min($worst, [get_property $driver slack_max])}]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
      set worst [expr {min($worst, [get_property $port slack_max])}]
    }
  }
  return $worst
}

proc eco_size_hold {inst} {
  # the worst hold slack through the cell's outputs
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

proc eco_size_paths {gain trials hold_margin} {
  set tried 0
  set sized 0
  set done [dict create]
  for {set pass 1} {$pass <= 3 && $tried < $trials} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    # the cells on the data paths, each with its worst path's slack
    set cells [dict create]
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      set start [get_full_name [get_property $path_end startpoint]]
      set data 0
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {!$data} {
          set data [expr {[get_full_name $pin] eq $start}]
          continue
        }
        if {[get_property $pin direction] ne "output"} continue
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        set name [get_full_name $inst]
        if {[dict exists $done $name]} continue
        if {![dict exists $cells $name] || $slack < [lindex [dict get $cells $name] 1]} {
          dict set cells $name [list $inst $slack]
        }
      }
    }
    set order {}
    dict for {name item} $cells {
      lappend order [list $name {*}$item]
    }
    set order [lsort -real -index 2 $order]
    eco_say "sizing, pass $pass: [llength $ends] endpoints under 0 ns, [llength $order]\
      cells on their paths"
    set changed 0
    foreach item $order {
      if {$tried >= $trials} break
      lassign $item name inst
      dict set done $name 1
      if {![eco_size_candidate $inst]} continue
      set master [get_name [$inst liberty_cell]]
      set larger [eco_size_family $master]
      if {![llength $larger]} continue
      set before [eco_size_metric $inst]
      # a cell whose paths an earlier size has mended keeps its own
      if {$before >= 0} continue
      set hold_floor [expr {min([eco_size_hold $inst], $hold_margin)}]
      set best $master
      set best_slack [expr {$before + $gain}]
      foreach candidate $larger {
        replace_cell $inst $candidate
        incr tried
        set slack [eco_size_metric $inst]
        if {$slack >= $best_slack && [eco_size_hold $inst] >= $hold_floor} {
          # a larger drive still must gain as much again
          set best $candidate
          set best_slack [expr {$slack + $gain}]
        }
      }
      replace_cell $inst $best
      if {$best ne $master} {
        incr sized
        incr changed
        eco_say [format "%s: %s to %s, worst slack through it %.3f to %.3f ns" \
          $name $master $best $before [eco_size_metric $inst]]
      }
    }
    if {!$changed} break
  }
  eco_say "sizing: $sized cells sized up, $tried sizes tried"
  return $sized
}
