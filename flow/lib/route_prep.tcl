# ===========================================================================
# route_prep.tcl  Supply straps end at the core edge
# ===========================================================================

# The grid's top straps run to the die edge, where the signal pins stand on
# the same layer, and some pins overlap a strap. The router cannot move a
# pin, so every supply strap and supply pin shape on a signal pin layer is
# cut back to the core area before detailed routing. Below the core edge
# they carry no via.
proc route_trim_supply { } {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]

  set trimmed 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      set cuts {}
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ni $pin_layers } {
          continue
        }
        if { [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] \
             || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] } {
          lappend cuts $box
        }
      }
      foreach box $cuts {
        set x0 [expr { max([$box xMin], [$core xMin]) }]
        set y0 [expr { max([$box yMin], [$core yMin]) }]
        set x1 [expr { min([$box xMax], [$core xMax]) }]
        set y1 [expr { min([$box yMax], [$core yMax]) }]
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        if { $x1 > $x0 && $y1 > $y0 } {
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
        }
        incr trimmed
      }
    }
  }

  set pins 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set x0 [expr { max([$box xMin], [$core xMin]) }]
        set y0 [expr { max([$box yMin], [$core yMin]) }]
        set x1 [expr { min([$box xMax], [$core xMax]) }]
        set y1 [expr { min([$box yMax], [$core yMax]) }]
        lappend boxes [list $layer $x0 $y0 $x1 $y1]
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set new_pin [odb::dbBPin_create $bterm]
      foreach entry $boxes {
        lassign $entry layer x0 y0 x1 y1
        if { $x1 > $x0 && $y1 > $y0 } {
          odb::dbBox_create $new_pin $layer $x0 $y0 $x1 $y1
        }
      }
      $new_pin setPlacementStatus $status
      incr pins
    }
  }
  utl::info FLW 981 "route: $trimmed supply shapes on [join $pin_layers { }] and $pins supply pins cut back to the core"
}

route_trim_supply
