# PORT PLACEMENT

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# ORFS sources this file inside a procedure, so the procedures below share nothing
# with it but the database

proc ports_matching {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend found [$term getName]
    }
  }
  return [lsort -dictionary $found]
}

proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc place_row {names edge start step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_lx [expr {double([$die xMin]) / $dbu}]
  set die_ux [expr {double([$die xMax]) / $dbu}]
  set die_uy [expr {double([$die yMax]) / $dbu}]
  set position $start
  foreach name $names {
    switch $edge {
      north {
        place_pin -pin_name $name -layer Metal4 -location [list [on_track $position 0.48] $die_uy] \
          -pin_size {0.3 1.0} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer Metal3 -location [list $die_ux [on_track $position 0.42]] \
          -pin_size {1.0 0.3} -force_to_die_boundary
      }
      west {
        place_pin -pin_name $name -layer Metal3 -location [list $die_lx [on_track $position 0.42]] \
          -pin_size {1.0 0.3} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

# Record streams: each port straight under the pod pin that it feeds
set pods {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "decode_pod"} {
    lappend pods [list [$inst getName] $inst]
  }
}
set index 0
foreach entry [lsort -dictionary -index 0 $pods] {
  set pod [lindex $entry 1]
  foreach iterm [$pod getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match s_rec_* $pin]} continue
    set port [string map [list s_rec_ s_rec${index}_] $pin]
    if {[$block findBTerm $port] eq "NULL"} {
      error "pod pin [$pod getName]/$pin has no port $port"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer Metal4 -location [list [on_track $x 0.48] $die_ly] \
      -pin_size {0.3 1.0} -force_to_die_boundary
  }
  incr index
}

# North edge: clocks at the middle above the clock unit, the result stream and
# phases to the west, triggers and the stream's control to the east
set middle [expr {($die_lx + $die_ux) / 2}]
set step 2.4
place_row {clk_bit scan_clk} north [expr {$middle - $step / 2}] $step
set west [concat [ports_matching m_res_tdata*] [ports_matching m_res_tuser*] {core_phase cfg_phase}]
place_row $west north [expr {$middle - $step * (1.5 + [llength $west])}] $step
set east [concat {m_res_tlast m_res_tvalid m_res_tready} [ports_matching trigger*]]
place_row $east north [expr {$middle + $step * 2.5}] $step

# East edge: AXI4-Lite, inside the strip
set strip_top [expr {$die_uy - 30.0}]
set step 2.52
place_row [ports_matching s_axil_*] east [expr {$strip_top - $step * [llength [ports_matching s_axil_*]]}] $step

# Pod scan chains: each port on the north edge straight above the pod pin that it
# meets. On the west edge, pod 3's chain ends crossed the whole strip and missed their
# 1 ns budgets by up to 2.9 ns at global route.
set pod_scan {}
foreach entry [lsort -dictionary -index 0 $pods] {
  set pod [lindex $entry 1]
  foreach iterm [$pod getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin] && ![string match scan_out* $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer Metal4 -location [list [on_track $x 0.48] $die_uy] \
        -pin_size {0.3 1.0} -force_to_die_boundary
      lappend pod_scan [$bterm getName]
    }
  }
}

# West edge: resets, test and the top's own chains, inside the strip
set test {rst_n rst_bit_n rst_core_n rst_cfg_n test_mode scan_en}
foreach name [concat [ports_matching scan_in*] [ports_matching scan_out*]] {
  if {$name ni $pod_scan} { lappend test $name }
}
place_row $test west [expr {$strip_top - $step * [llength $test]}] $step
