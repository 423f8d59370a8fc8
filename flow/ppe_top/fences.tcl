# ===========================================================================
# fences.tcl  Top level: cells at the die edge join the tap fences
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/fences.tcl

# Repair puts a port's buffers at the port, on the die edge, which lies
# outside the core and so outside the tap fences. The detailed placer then
# keeps them out of the fences as well, and two hold buffers of
# tap_in_data[154] were legalized 153 and 156 um away (ppe_top-route-3).
# Cells between a fence and a die edge within 5 um of it are moved onto
# the fence before the fences adopt their cells.
proc fences_adopt_edge { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [expr { 5 * [$block getDbUnitsPerMicron] }]
  set moved 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region == "NULL" } {
      continue
    }
    foreach box [$region getBoundaries] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set wide_x0 [expr { $x0 - [$die xMin] < $reach ? [$die xMin] : $x0 }]
      set wide_y0 [expr { $y0 - [$die yMin] < $reach ? [$die yMin] : $y0 }]
      set wide_x1 [expr { [$die xMax] - $x1 < $reach ? [$die xMax] : $x1 }]
      set wide_y1 [expr { [$die yMax] - $y1 < $reach ? [$die yMax] : $y1 }]
      foreach inst [$block getInsts] {
        if { [$inst getGroup] != "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
          continue
        }
        set cell [$inst getBBox]
        set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
        set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
        if { $x < $wide_x0 || $x > $wide_x1 || $y < $wide_y0 || $y > $wide_y1 } {
          continue
        }
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          continue
        }
        set width [expr { [$cell xMax] - [$cell xMin] }]
        set height [expr { [$cell yMax] - [$cell yMin] }]
        set new_x [expr { min(max([$cell xMin], $x0), $x1 - $width) }]
        set new_y [expr { min(max([$cell yMin], $y0), $y1 - $height) }]
        $inst setLocation $new_x $new_y
        incr moved
      }
    }
  }
  utl::info FLW 968 "fences: $moved cells moved from the die edge onto a fence"
  fences_adopt
  fences_adopt_drivers
}

# The tree builder and repair place their buffers by their loads, and a
# buffer that lands over a partition or in a blocked channel is legalized
# to the nearest free row outside every fence: the middle tap stage's clock
# tree buffers went 80 to 140 um away into the south band, with 400 ps of
# wire. A buffer whose loads all stand in one fence joins that fence at
# the centre of its loads, leaves first, until no buffer is left to join.
# The tree builder's dummy loads (an input and no output net) stand beside
# the buffer that they load and move with it. Counted as loads outside the
# fence, they had kept the leaf buffer of the middle tap stage's upper
# registers at the foot of the channel, 150 um below its nine registers,
# with 165 um of M3 and 203 ps of clock slew (ppe_top-route-5, partial
# sign-off after the ECO's first pass).
proc fences_dummy_load { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

proc fences_adopt_drivers { } {
  set block [ord::get_db_block]
  set joined 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { [$inst getGroup] != "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
        continue
      }
      set group ""
      set count 0
      set sx 0.0
      set sy 0.0
      set dummies {}
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          if { [fences_dummy_load [$load getInst]] } {
            lappend dummies [$load getInst]
            continue
          }
          set load_group [[$load getInst] getGroup]
          if { $load_group == "NULL" || ($group ne "" && $load_group ne $group) } {
            set group NULL
            break
          }
          set group $load_group
          set box [[$load getInst] getBBox]
          set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2.0 }]
          set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2.0 }]
          incr count
        }
        if { [llength [[$iterm getNet] getBTerms]] > 0 } {
          set group NULL
        }
      }
      if { $group eq "" || $group eq "NULL" || $count == 0 } {
        continue
      }
      $inst setLocation [expr { round($sx / $count) }] [expr { round($sy / $count) }]
      $group addInst $inst
      foreach dummy $dummies {
        if { [$dummy getGroup] == "NULL" && ![$dummy isFixed] } {
          $dummy setLocation [expr { round($sx / $count) }] [expr { round($sy / $count) }]
          $group addInst $dummy
        }
      }
      incr joined
      set again 1
    }
  }
  utl::info FLW 969 "fences: $joined buffers joined the fence of their loads"
}

# Every legalization of a stage that sources this takes the level's reach,
# and cells standing in a tap fence, or between one and the die edge, join
# its group first. Without the reach, cells that the tree builder or repair
# left over the tile row had no row within the stock reach (DPL-0036,
# ppe_top-route-1). Used by the clock tree stage, global route and the ECO.
proc fences_wrap_legalizer { } {
  if { [info commands fences_legalize_stock] eq "" } {
    rename ::detailed_placement ::fences_legalize_stock
  }
  proc ::detailed_placement { args } {
    fences_adopt_edge
    fences_legalize_stock {*}$::env(DETAIL_PLACEMENT_ARGS) {*}$args
  }
}
