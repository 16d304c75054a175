# Each chain holds the scan flops of one clock domain, ordered by location. Flops under
# SCAN_EXCLUDE (synchronizers, reset close and clear registers) stay out of the chains:
# their scan input takes the functional input, so scan_en changes nothing there.
set block [ord::get_db_block]
set excluded_patterns $::env(SCAN_EXCLUDE)
set chain_count $::env(SCAN_CHAINS)
set band_height [expr {30 * [$block getDbUnitsPerMicron]}]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    # A divider flop starts a domain of its own, and a clock mux passes its functional input
    if {[$inst findITerm D] ne "NULL"} {
      return [$net getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A0]
    }
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# SORT FLOPS BY DOMAIN
array set domain_flops {}
set excluded_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $excluded_patterns {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    set data_net [[$inst findITerm D] getNet]
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $data_net
    incr excluded_count
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  lappend domain_flops($root) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAINS PER DOMAIN
# Chains go to the domains so that the longest chain is as short as possible
set domains [lsort [array names domain_flops]]
if {[llength $domains] > $chain_count} {
  error "scan_stitch: [llength $domains] clock domains for $chain_count chains"
}
array set domain_chains {}
foreach domain $domains {
  set domain_chains($domain) 1
}
for {set spare [expr {$chain_count - [llength $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  foreach domain $domains {
    set length [expr {double([llength $domain_flops($domain)]) / $domain_chains($domain)}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  incr domain_chains($longest)
}

# ORDER AND STITCH
# A domain is cut into upright slices of equal count, one a chain, and each slice is
# walked in 30 um bands, alternating direction
set index $::env(SCAN_FIRST)
set chain_records {}
foreach domain $domains {
  set flops [lsort -integer -index 1 $domain_flops($domain)]
  set slices $domain_chains($domain)
  set total [llength $flops]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set first [expr {$slice * $total / $slices}]
    set last [expr {($slice + 1) * $total / $slices - 1}]
    set members [lrange $flops $first $last]
    set banded {}
    foreach member $members {
      lassign $member inst x y
      set band [expr {$y / $band_height}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend banded [list $inst $band $key]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $banded]]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous_net
    }
    set names {}
    foreach item $ordered {
      set inst [lindex $item 0]
      set data_pin [$inst findITerm SCD]
      $data_pin disconnect
      $data_pin connect $previous_net
      set previous_net [output_net $block $inst]
      lappend names [$inst getName]
    }

    # The scan output leaves its tie cell for the last flop of the chain, through an AND
    # with scan_en, so that it stays low in functional operation as the RTL's tie does
    set old_net [$scan_out getNet]
    $scan_out disconnect
    set last [lindex $ordered end 0]
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set out_net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $out_net
    $scan_out connect $out_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbNet_destroy $old_net
        foreach driver $drivers {
          if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
      }
    }

    puts "scan_stitch: chain $index, $domain, [llength $names] flops"
    lappend chain_records [list $index $domain $names]
    incr index
  }
}
puts "scan_stitch: $excluded_count flops kept out of the chains"

# PORT BUFFERS
# The RTL leaves scan_in unread and scan_out tied, so the floorplan's port buffering passed
# them by. Each chain port gets a buffer beside its pin.
proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set port_buffers 0
foreach record $chain_records {
  set index [lindex $record 0]
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set bterm [$block findBTerm $port]
    insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net [[$bterm getNet] getName] \
      -location [port_location $bterm] -buffer_name scan_port_buffer
    incr port_buffers
  }
}
puts "scan_stitch: $port_buffers port buffers"

# CHAIN FILE
set json [open $::env(REPORTS_DIR)/scan_chains.json w]
puts $json "{\"level\": \"$::env(DESIGN_NICKNAME)\","
puts $json " \"chains\": \["
set chain_entries {}
foreach record $chain_records {
  lassign $record index domain names
  set cells {}
  # Names as the netlist spells them, without the database's escapes
  foreach name $names {
    lappend cells "\"[string map {\\ {}} $name]\""
  }
  lappend chain_entries "  {\"index\": $index, \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"clock\": \"$domain\",\n   \"cells\": \[[join $cells {, }]\]}"
}
puts $json [join $chain_entries ",\n"]
puts $json " \]}"
close $json

# Shift paths get hold repair from the functional clocks, which reach the same pins
read_sdc $::env(LEVEL_SDC)
