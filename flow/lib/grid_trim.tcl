# ===========================================================================
# grid_trim.tcl  Grid shapes of the top that meet a partition's obstruction
# ===========================================================================

# Runs at the levels of GRID_TRIM_LEVELS (Makefile), on the database that
# the final stage starts from, before fill.
#
# The top's grid (flow/ppe_top/pdn.tcl) ends its M5 straps at each
# partition's edge, but along the top edge of the tiles an M8 stripe
# crosses the tiles' edge, and pdngen stands its via stack to M5 on a short
# M5 piece at each strap position (0.33 um tall, its lower 0.28 um inside
# the tile's outline). The piece joins nothing but its own via. A
# partition's abstract obstructs its routing layers as one box over all that
# it uses, so the piece meets the obstruction wherever the partition routes
# close to that edge. The final tile routes M5 up to 31 nm below its top
# edge, and sign-off's routing check read the pieces as 4 shorts of VDD to
# the tiles' obstructions (ppe_top-final-eco-5); the base tile's M5 ends
# 0.37 um below the edge, so there it meets none.
#
# Every shape and via of the special nets whose metal on a layer overlaps
# a block instance's obstruction on that layer is removed. A removed wire
# longer than 1 um would be a strap rather than
# a via's landing piece, and the stage stops before it writes anything.
# The removed shapes are listed in the log.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set trim_max_dbu [ord::microns_to_dbu 1.0]
set block [ord::get_db_block]

proc trim_fail { message } {
  utl::error FLW 1030 "grid_trim: $message"
}

proc trim_overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }
}

proc trim_map { inst box } {
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set x1 [$bbox xMax]
  set y1 [$bbox yMax]
  switch [$inst getOrient] {
    R0 {
      return [list [expr { $x0 + [$box xMin] }] [expr { $y0 + [$box yMin] }] \
        [expr { $x0 + [$box xMax] }] [expr { $y0 + [$box yMax] }]]
    }
    MX {
      return [list [expr { $x0 + [$box xMin] }] [expr { $y1 - [$box yMax] }] \
        [expr { $x0 + [$box xMax] }] [expr { $y1 - [$box yMin] }]]
    }
    MY {
      return [list [expr { $x1 - [$box xMax] }] [expr { $y0 + [$box yMin] }] \
        [expr { $x1 - [$box xMin] }] [expr { $y0 + [$box yMax] }]]
    }
    R180 {
      return [list [expr { $x1 - [$box xMax] }] [expr { $y1 - [$box yMax] }] \
        [expr { $x1 - [$box xMin] }] [expr { $y1 - [$box yMin] }]]
    }
  }
  trim_fail "[$inst getName] stands in orientation [$inst getOrient]"
}

# Obstructions of every block instance by layer, and its pins with their
# nets, in the top's coordinates
set obstructions [dict create]
set pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
      dict lappend obstructions [$layer getName] [list {*}[trim_map $inst $box] [$inst getName]]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$net isSpecial] } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
          dict lappend pins [$layer getName] [list {*}[trim_map $inst $box] [$net getName]]
        }
      }
    }
  }
}

# A shape on a pin of its own net joins the partition there
proc trim_on_pin { layer rect net } {
  upvar #0 pins pins
  if { ![dict exists $pins $layer] } {
    return 0
  }
  foreach pin [dict get $pins $layer] {
    if { [lindex $pin 4] eq $net && [trim_overlap $rect [lrange $pin 0 3]] } {
      return 1
    }
  }
  return 0
}

proc trim_hit { layer rect } {
  upvar #0 obstructions obstructions
  if { ![dict exists $obstructions $layer] } {
    return ""
  }
  foreach obs [dict get $obstructions $layer] {
    if { [trim_overlap $rect [lrange $obs 0 3]] } {
      return [lindex $obs 4]
    }
  }
  return ""
}

set doomed {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] vx vy
        foreach vbox [$via getBoxes] {
          set layer [$vbox getTechLayer]
          if { [$layer getType] ne "ROUTING" } {
            continue
          }
          set rect [list [expr { $vx + [$vbox xMin] }] [expr { $vy + [$vbox yMin] }] \
            [expr { $vx + [$vbox xMax] }] [expr { $vy + [$vbox yMax] }]]
          set inst [trim_hit [$layer getName] $rect]
          if { $inst ne "" && ![trim_on_pin [$layer getName] $rect [$net getName]] } {
            lappend doomed [list $sbox [$net getName] "via [$via getName]" [$layer getName] $rect $inst]
            break
          }
        }
      } else {
        set layer [$sbox getTechLayer]
        set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        set inst [trim_hit [$layer getName] $rect]
        if { $inst ne "" && ![trim_on_pin [$layer getName] $rect [$net getName]] } {
          if { [expr { max([$sbox getDX], [$sbox getDY]) }] > $trim_max_dbu } {
            trim_fail "[$net getName] [$layer getName] $rect meets the obstruction of $inst and is longer than 1 um: a strap, not a via's landing piece"
          }
          lappend doomed [list $sbox [$net getName] wire [$layer getName] $rect $inst]
        }
      }
    }
  }
}

set dbu [ord::microns_to_dbu 1.0]
foreach item $doomed {
  lassign $item sbox net kind layer rect inst
  set um [lmap v $rect { format %.3f [expr { double($v) / $dbu }] }]
  utl::info FLW 1031 "grid_trim: $net $kind on $layer at $um meets the obstruction of $inst, removed"
  odb::dbSBox_destroy $sbox
}
utl::info FLW 1032 "grid_trim: [llength $doomed] grid shapes removed"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
