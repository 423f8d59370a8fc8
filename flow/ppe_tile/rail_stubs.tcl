# ===========================================================================
# rail_stubs.tcl  Keep cells off the rail stubs beside the SRAMs
# ===========================================================================

# Sourced after the power grid is built. Where a row is cut by an SRAM, its
# M1 and M2 rails end between the macro and the nearest M5 strap pair, and
# that stretch is fed from one side only. The tile's VSS drop miss sat on
# such a stub: two clock buffers 3.3 um beyond the last strap, beside the
# west edge of u_fft_bank1 (0.658% against 0.5%, ppe_tile-route-5). Each cut
# row end gets a hard placement blockage from the cut to the first strap
# pair, so that every placed cell has a strap on both sides. Row ends at
# the core's own edges are left as they are.

proc rail_stubs_block { } {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  # Strap intervals on M5, both supplies, merged into pairs.
  set spans {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 983 "rail stubs: supply net $name not found"
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M5" } {
          continue
        }
        if { [$wire getDY] > [$wire getDX] } {
          lappend spans [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  if { [llength $spans] == 0 } {
    utl::error FLW 984 "rail stubs: no M5 straps found"
  }
  set pairs {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if { [llength $pairs] > 0 } {
      lassign [lindex $pairs end] p0 p1
      if { $x0 <= $p1 + 1000 } {
        lset pairs end [list $p0 [expr { max($p1, $x1) }]]
        continue
      }
    }
    lappend pairs [list $x0 $x1]
  }

  # End caps and taps are already placed, and a blockage over them fails
  # the placement checks, so each stub leaves them out.
  array set fixed {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isFixed] } {
      continue
    }
    set box [$inst getBBox]
    lappend fixed([$box yMin]) [list [$box xMin] [$box xMax]]
  }

  # Stubs of every cut row end, keyed by their x extent
  array set stubs {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rx0 [$box xMin]
    set rx1 [$box xMax]
    set y0  [$box yMin]
    set intervals {}
    if { $rx0 > [$core xMin] } {
      foreach pair $pairs {
        lassign $pair p0 p1
        if { $p0 >= $rx0 } {
          if { $p0 > $rx0 && $p0 < $rx1 } {
            lappend intervals [list $rx0 $p0]
          }
          break
        }
      }
    }
    if { $rx1 < [$core xMax] } {
      foreach pair [lreverse $pairs] {
        lassign $pair p0 p1
        if { $p1 <= $rx1 } {
          if { $p1 < $rx1 && $p1 > $rx0 } {
            lappend intervals [list $p1 $rx1]
          }
          break
        }
      }
    }
    set cells {}
    if { [info exists fixed($y0)] } {
      set cells [lsort -integer -index 0 $fixed($y0)]
    }
    foreach interval $intervals {
      lassign $interval x0 x1
      foreach cell $cells {
        lassign $cell c0 c1
        if { $c1 <= $x0 || $c0 >= $x1 } {
          continue
        }
        if { $c0 > $x0 } {
          lappend stubs([list $x0 $c0]) [list $y0 [$box yMax]]
        }
        set x0 [expr { max($x0, $c1) }]
      }
      if { $x1 > $x0 } {
        lappend stubs([list $x0 $x1]) [list $y0 [$box yMax]]
      }
    }
  }

  # One blockage for each run of abutting rows with the same stub.
  set count 0
  set area 0.0
  foreach key [lsort [array names stubs]] {
    lassign $key x0 x1
    set runs {}
    foreach span [lsort -integer -index 0 [lsort -unique $stubs($key)]] {
      lassign $span y0 y1
      if { [llength $runs] > 0 && [lindex $runs end 1] >= $y0 } {
        lset runs end 1 [expr { max([lindex $runs end 1], $y1) }]
      } else {
        lappend runs [list $y0 $y1]
      }
    }
    foreach run $runs {
      lassign $run y0 y1
      odb::dbBlockage_create $block $x0 $y0 $x1 $y1
      incr count
      set area [expr { $area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu }]
    }
  }
  utl::info FLW 985 [format "rail stubs: %d placement blockages, %.1f um2" $count $area]
}

rail_stubs_block
