set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macros sit on the site and row grid of the core, never turned by 90 degrees
proc place_on_grid {inst x y orientation} {
  set left $::core_left
  set bottom $::core_bottom
  set x [expr {$left + round(($x - $left) / $::site_width) * $::site_width}]
  set y [expr {$bottom + round(($y - $bottom) / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

proc blockage {x1 y1 x2 y2 soft} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $box setSoft
  }
}

lassign [master_size RM_IHPSG13_2P_1024x32_c2_bm_bist] ingest_width ingest_height
lassign [master_size RM_IHPSG13_1P_64x64_c2_bm_bist] context_width context_height
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] packet_width packet_height

# INGEST COLUMN
# The two record SRAMs face each other across the channel that holds the ingest logic
set ingest_channel 100.0
lassign [macros_of RM_IHPSG13_2P_1024x32_c2_bm_bist] ingest_south ingest_north
lassign [place_on_grid $ingest_south $core_left $core_bottom MX] - south_y
set north_y [expr {$south_y + $ingest_height + $ingest_channel}]
lassign [place_on_grid $ingest_north $core_left $north_y R0] - north_y

# CONTEXT SRAM
# Above the ingest column, pins up towards the framer
set context_gap 30.0
set context_y [expr {$north_y + $ingest_height + $context_gap}]
lassign [place_on_grid [lindex [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist] 0] $core_left $context_y MX] - context_y

# PACKET BUFFER
# Below the north pin channel, pins down towards the framer
set pin_channel 40.0
set packet_y [expr {$core_top - $pin_channel - $packet_height}]
lassign [place_on_grid [lindex [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] 0] $core_left $packet_y R0] - packet_y

# HALOS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  blockage [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
    [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}] 0
}

# KEEP-OUTS
# The narrow channel between the ingest column and the context SRAM, and the north pin
# channel over the packet buffer, are left to the router
blockage $core_left [expr {$north_y + $ingest_height}] \
  [expr {$core_left + max($ingest_width, $context_width)}] $context_y 1
blockage $core_left [expr {$packet_y + $packet_height}] [expr {$core_left + $packet_width}] $core_top 1
