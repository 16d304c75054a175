# Plain flops become their scan twins here, because scan_replace crashes on IHP once
# the power grid exists
scan_replace

# Until the chains are stitched in the layout each scan flop shifts its own output, so
# that no scan input floats and shift mode times the shortest hop
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set enable_pin [$inst findITerm SCE]
  if {[$enable_pin getNet] eq "NULL"} {
    $enable_pin connect $scan_enable
  }
  set data_pin [$inst findITerm SCD]
  if {[$data_pin getNet] eq "NULL"} {
    $data_pin connect [[$inst findITerm Q] getNet]
  }
}
