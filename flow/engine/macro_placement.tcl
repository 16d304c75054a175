# POD ROW AND RESULT SRAMS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Row extents rather than the core box, so that macro edges land on row boundaries
set rows_lx 1e9
set rows_ly 1e9
set rows_ux -1e9
set rows_uy -1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_lx [expr {min($rows_lx, [$box xMin])}]
  set rows_ly [expr {min($rows_ly, [$box yMin])}]
  set rows_ux [expr {max($rows_ux, [$box xMax])}]
  set rows_uy [expr {max($rows_uy, [$box yMax])}]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_lx [expr {double($rows_lx) / $dbu}]
set core_ly [expr {double($rows_ly) / $dbu}]
set core_ux [expr {double($rows_ux) / $dbu}]
set core_uy [expr {double($rows_uy) / $dbu}]

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Pods: u_pod0 at the west end, channels of POD_CHANNEL between them
set pods [instances_of decode_pod]
if {[llength $pods] != 4} {
  error "expected four decode_pod instances, found [llength $pods]"
}
set pod_y [snap [expr {$core_ly + $::env(PORT_BAND)}] $core_ly $row_height]
set x $core_lx
foreach pod $pods {
  set width [expr {double([[$pod getMaster] getWidth]) / $dbu}]
  place_macro -macro_name [$pod getName] -location [list $x $pod_y] -orientation R0 -exact
  $pod setPlacementStatus LOCKED
  set x [snap [expr {$x + $width + $::env(POD_CHANNEL)}] $core_lx $site_width]
}

# SRAMs flush with the north edge, pins down towards the strip's logic, on either
# side of a gap at the middle that keeps the clock and result ports reachable. With a
# gap of 400 um the strip's logic crowded between them and global routing overflowed
# over the SRAMs, so the gap leaves 2 mm to the logic.
set srams [instances_of RM_IHPSG13_2P_512x32*]
set sram_gap 2000.0
set middle [expr {($core_lx + $core_ux) / 2}]
set side -1
foreach sram $srams {
  set master [$sram getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set y [snap [expr {$core_uy - $height}] $core_ly $row_height]
  if {$y + $height > $core_uy} {
    set y [expr {$y - $row_height}]
  }
  if {$side < 0} {
    set x [expr {$middle - $sram_gap / 2 - $width}]
  } else {
    set x [expr {$middle + $sram_gap / 2}]
  }
  place_macro -macro_name [$sram getName] -location [list [snap $x $core_lx $site_width] $y] -orientation R0 -exact
  $sram setPlacementStatus LOCKED
  set side [expr {-$side}]
}

