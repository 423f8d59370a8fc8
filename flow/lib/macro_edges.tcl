# ===========================================================================
# macro_edges.tcl  Routing obstructions over SRAM edge strips
# ===========================================================================
# The kit's fakeregfile_128x64 abstract obstructs M4 only from x = 0.1 to
# 8.26 um of its 8.36 um width, while its M4 supply pins run to 8.312 um.
# The 0.1 um strip at the side without signal pins looks free to the
# detailed router: in ppe_solver-route-5 a leaf clock wire entered the
# vector bank's east strip on the track of a VSS pin and ended as a short
# with it and with the obstruction (M4 at 78.90, 29.52 um), and the ECO's
# route left a spacing marker in the same strip. This closes, on each
# macro layer, every strip between the obstruction and the macro edge that
# holds no signal pin. Strips with signal pins stay open for pin access.

proc macro_edges_close { } {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set w [$master getWidth]
    set h [$master getHeight]
    set orient [$inst getOrient]
    if { $orient ni {R0 MY} } {
      utl::error FLW 1013 "macro edge: [$inst getName] has orientation $orient, not R0 or MY"
    }
    set bx [[$inst getBBox] xMin]
    set by [[$inst getBBox] yMin]
    foreach obs [$master getObstructions] {
      set layer [$obs getTechLayer]
      if { $layer == "NULL" } {
        continue
      }
      set strips {}
      if { [$obs xMin] > 0 } {
        lappend strips [list 0 [$obs yMin] [$obs xMin] [$obs yMax]]
      }
      if { [$obs xMax] < $w } {
        lappend strips [list [$obs xMax] [$obs yMin] $w [$obs yMax]]
      }
      foreach strip $strips {
        lassign $strip sx0 sy0 sx1 sy1
        set has_signal 0
        foreach mterm [$master getMTerms] {
          if { [$mterm getSigType] in {POWER GROUND} } {
            continue
          }
          foreach mpin [$mterm getMPins] {
            foreach geom [$mpin getGeometry] {
              if { [$geom getTechLayer] != $layer } {
                continue
              }
              if { [$geom xMax] > $sx0 && [$geom xMin] < $sx1 } {
                set has_signal 1
              }
            }
          }
        }
        if { $has_signal } {
          continue
        }
        if { $orient == "MY" } {
          lassign [list [expr { $w - $sx1 }] [expr { $w - $sx0 }]] sx0 sx1
        }
        set x0 [expr { $bx + $sx0 }]
        set x1 [expr { $bx + $sx1 }]
        set y0 [expr { $by + $sy0 }]
        set y1 [expr { $by + $sy1 }]
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        incr count
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        utl::info FLW 1011 "macro edge: [$inst getName] [$layer getName] closed at\
          ([expr { double($x0) / $dbu }], [expr { double($y0) / $dbu }]) to\
          ([expr { double($x1) / $dbu }], [expr { double($y1) / $dbu }])"
      }
    }
  }
  utl::info FLW 1012 "macro edge: $count strips closed"
}
