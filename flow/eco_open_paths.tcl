# A routed net's wire with a path of one point and no via or rectangle after it has
# lost the segment that the path began, and the net may be open. The router wrote such
# wires for the top's double-width trunk nets, which it had read back from the database,
# and its own connectivity check passed; it named them only when it read them again in
# a later round (DRT-0206). flow/eco_route.tcl runs this after every route, and
# flow/open_paths.tcl on any saved database.
proc eco_open_paths {block} {
  set open {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points -1
    set bad 0
    while {1} {
      set op [$decoder next]
      # PATH, JUNCTION, SHORT, VWIRE and END_DECODE close the path before them
      if {$op in {0 1 2 3 12}} {
        if {$points == 1} {
          set bad 1
        }
        if {$op == 12} break
        set points 0
        continue
      }
      # POINT and POINT_EXT extend it; VIA, TECH_VIA and RECT complete it
      if {$op in {4 5}} {
        incr points
      } elseif {$op in {6 7 8}} {
        set points 2
      }
    }
    if {$bad} {
      lappend open [$net getName]
    }
  }
  return $open
}
