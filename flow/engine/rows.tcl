# ROWS AND HALOS
# Hard halos round every macro close the channels between pods to the placer and keep
# cells off the macros' pin edges; no rows are left under them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}] \
    [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}] \
    [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}] \
    [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 20
