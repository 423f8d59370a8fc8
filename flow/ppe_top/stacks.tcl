# ===========================================================================
# stacks.tcl  Top level M5 to M8 stacks on feed rows only
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/macros.tcl

# Sourced after pdngen, which puts a stack on every crossing of an M8 strap
# with an M5 strap of its net. The M6 plates of the stacks under one M8
# strap close one or two gcell rows of M6 across a partition, where M6 is
# the top's only horizontal layer (ppe_top-busplan-3). Over the tile row
# and the solver, stacks stay only on every third M8 pair, counted from the
# pair nearest the partition's centre line, and on that pair's neighbour
# across the line. The sign-off drop analysis takes each strap's current in
# on the centre line, so both rails need a stack close to it there. The
# band above the solver keeps the one pair that lies wholly inside it. The
# M8 straps all stay, and M9 still reaches every one.

set feed_every 3

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
  [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] core_x0 core_y0 core_x1 core_y1

# ---------------------------------------------------------------------------
# M8 pairs
# ---------------------------------------------------------------------------
# Straps of each net in order from south, so index k of VSS and index k of
# VDD make pair k. The pitch is taken from the second and third straps,
# because the core edge clips the first.
foreach net_name {VSS VDD} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M8" } {
        lappend centres [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
  set ::m8_centres($net_name) [lsort -integer -unique $centres]
}
set ::m8_pitch [expr { [lindex $::m8_centres(VSS) 2] - [lindex $::m8_centres(VSS) 1] }]

proc pair_of { net_name y } {
  return [expr { round(double($y - [lindex $::m8_centres($net_name) 0]) / $::m8_pitch) }]
}

proc pair_middle { k } {
  return [expr { ([lindex $::m8_centres(VSS) $k] + [lindex $::m8_centres(VDD) $k]) / 2 }]
}

# Pairs nearest to y on either side of it, the nearest first
proc centre_pairs { y } {
  set best 0
  set count [expr { min([llength $::m8_centres(VSS)], [llength $::m8_centres(VDD)]) }]
  for { set k 1 } { $k < $count } { incr k } {
    if { abs([pair_middle $k] - $y) < abs([pair_middle $best] - $y) } {
      set best $k
    }
  }
  return [list $best [expr { [pair_middle $best] > $y ? $best - 1 : $best + 1 }]]
}

# ---------------------------------------------------------------------------
# Regions and their feed pairs
# ---------------------------------------------------------------------------
# Each region is a box and a test on the pair index. A stack belongs to the
# region that holds its centre, and stacks outside every region stay. The
# solver's region starts 1 um above its edge, because the top's M5 stubs
# in the core margin under it are fed by the first M8 strap alone.
set tile_box [[lindex [macros_matching ppe_tile u_tile*] 0] getBBox]
set solver_box [[lindex [macros_matching ppe_solver *] 0] getBBox]
set tile_y0 [$tile_box yMin]
set solver_x0 [$solver_box xMin]
set solver_x1 [$solver_box xMax]
set solver_y1 [$solver_box yMax]

lassign [centre_pairs [expr { ($tile_y0 + [$tile_box yMax]) / 2 }]] tile_pair tile_other
lassign [centre_pairs [expr { ([$solver_box yMin] + $solver_y1) / 2 }]] solver_pair solver_other
set band_pairs {}
for { set k 0 } { $k < [llength $::m8_centres(VSS)] } { incr k } {
  if { [lindex $::m8_centres(VSS) $k] - $::m8_pitch / 4 > $solver_y1 &&
       [lindex $::m8_centres(VDD) $k] + $::m8_pitch / 4 < $tile_y0 } {
    lappend band_pairs $k
  }
}
if { [llength $band_pairs] == 0 } {
  utl::error FLW 941 "stacks: no M8 pair lies inside the band above the solver"
}

set solver_y0 [expr { [$solver_box yMin] + $dbu }]
set regions [list \
  [list $core_x0 $tile_y0 $core_x1 $core_y1] \
  "(\$k - $tile_pair) % $feed_every == 0 || \$k == $tile_other" \
  [list $solver_x0 $solver_y0 $solver_x1 $solver_y1] \
  "(\$k - $solver_pair) % $feed_every == 0 || \$k == $solver_other" \
  [list $solver_x0 $solver_y1 $solver_x1 $tile_y0] "\$k in {$band_pairs}"]

# ---------------------------------------------------------------------------
# Stack removal
# ---------------------------------------------------------------------------
# A stack is its V5, V6 and V7 vias and the M6 plate between them. The
# top has no straps on M6 or M7, so every supply shape there is a stack's.
proc stack_part { box } {
  if { [$box isVia] } {
    set via [$box getBlockVia]
    if { $via eq "NULL" } {
      return 0
    }
    return [expr { [[$via getBottomLayer] getName] in {M5 M6 M7} }]
  }
  return [expr { [[$box getTechLayer] getName] in {M6 M7} }]
}

set removed [dict create VSS 0 VDD 0]
foreach net_name {VSS VDD} {
  set doomed {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![stack_part $box] } {
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set k [pair_of $net_name $y]
      foreach {region test} $regions {
        lassign $region x0 y0 x1 y1
        if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
          if { ![expr $test] } {
            lappend doomed $box
          }
          break
        }
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  dict set removed $net_name [llength $doomed]
}

utl::info FLW 942 "stacks: feed pairs every $feed_every from pair $tile_pair and\
  $tile_other (tiles), $solver_pair and $solver_other (solver), $band_pairs (band), shapes\
  removed VSS [dict get $removed VSS], VDD [dict get $removed VDD]"

# ---------------------------------------------------------------------------
# Stripe ends left by removed stacks
# ---------------------------------------------------------------------------
# pdngen runs an M5 strap of the band above the solver down to the first
# M8 strap that it crosses, and when that strap's stack is removed here the
# M5 strap keeps a stub without a via. The VDD stubs ended 96 nm above the
# solver's top edge, beside its M5 pins (clk and col_in_data[60]) where
# the router met them, and the detailed route ended with 6 spacing and
# end-of-line markers there (ppe_top-route-5). Each M5 strap of the top's
# own grid that reaches into the band is cut back to the cut of its lowest
# and highest via, which leaves every connection as it was.
proc via_touches { via strap } {
  return [expr { [$via xMax] > [$strap xMin] && [$via xMin] < [$strap xMax] &&
                 [$via yMax] >= [$strap yMin] && [$via yMin] <= [$strap yMax] }]
}

proc via_on_m5 { box } {
  if { ![$box isVia] } {
    return 0
  }
  set via [$box getBlockVia]
  if { $via eq "NULL" } {
    set via [$box getTechVia]
  }
  if { $via eq "NULL" } {
    return 0
  }
  return [expr { "M5" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] }]
}

set trimmed 0
foreach net_name {VSS VDD} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
      if { [via_on_m5 $box] } {
        lappend vias $box
      } elseif { ![$box isVia] && [[$box getTechLayer] getName] eq "M5" } {
        if { [$box yMax] > $solver_y1 && [$box yMin] < $tile_y0 } {
          lappend straps $box
        }
      }
    }
    foreach strap $straps {
      set low {}
      set high {}
      foreach via $vias {
        if { [via_touches $via $strap] } {
          set low [expr { $low eq "" ? [$via yMin] : min($low, [$via yMin]) }]
          set high [expr { $high eq "" ? [$via yMax] : max($high, [$via yMax]) }]
        }
      }
      if { $low eq "" } {
        utl::error FLW 943 "stacks: M5 strap of $net_name at\
          [expr { [$strap xMin] / double($dbu) }] um has no via"
      }
      set low [expr { max($low, [$strap yMin]) }]
      set high [expr { min($high, [$strap yMax]) }]
      if { $low == [$strap yMin] && $high == [$strap yMax] } {
        continue
      }
      odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] $low [$strap xMax] $high \
        [$strap getWireShapeType] [$strap getDirection]
      odb::dbSBox_destroy $strap
      incr trimmed
    }
  }
}
utl::info FLW 944 "stacks: $trimmed M5 straps in the band cut back to their last via"
