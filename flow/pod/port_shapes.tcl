# The IO placer's groups (pins.tcl) leave it free to slide each group within its range
# with the placement, and the travel pass's pod had moved 143 ports from where the top had
# been routed to. After it, every signal port takes the shape that the top's layout
# connects to (pin_shapes.tsv, written by flow/pin_shapes.tcl from the top's database).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set handle [open [file join [file dirname [info script]] pin_shapes.tsv]]
set shapes [dict create]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] name layer x0 y0 x1 y1
  dict lappend shapes $name [list $layer $x0 $y0 $x1 $y1]
}
close $handle
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $shapes $name]} continue
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x0 y0 x1 y1
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  $bpin setPlacementStatus PLACED
}
puts "port_shapes: [dict size $shapes] ports placed from pin_shapes.tsv"
