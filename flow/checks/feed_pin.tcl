# The solver feeds a net at every pin it has, so the block's own pins become
# plain wire and the given boxes, each {layer {x0 y0 x1 y1}} in database
# units, become the net's one pin.
proc feed_pin {net boxes} {
  set tech [ord::get_db_tech]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net feed_points]
  }
  set pin [odb::dbBPin_create $port]
  foreach box $boxes {
    odb::dbBox_create $pin [$tech findLayer [lindex $box 0]] {*}[lindex $box 1]
  }
  $pin setPlacementStatus FIRM
}
