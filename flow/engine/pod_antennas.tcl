# The pod's abstract carries no antenna data, so a net that crosses its edge can break
# the antenna rule in the GDS while check_antennas passes. A diode goes beside each pod
# input and beside each gate that a pod output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach pod [$block getInsts] {
  if {[[$pod getMaster] getName] ne "decode_pod"} continue
  foreach iterm [$pod getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      add_diode $block $diode_master $net $x $y "pod_diode_$count"
      incr count
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] x y
        add_diode $block $diode_master $net $x $y "pod_diode_$count"
        incr count
      }
    }
  }
}
puts "pod_antennas: $count diodes"

global_connect
detailed_placement
check_placement -verbose
