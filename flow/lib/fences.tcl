# ===========================================================================
# fences.tcl  Cells inside a fence join its group
# ===========================================================================

# The detailed placer keeps every cell that is not in a fence's group out of
# the fence, and a port or repair buffer beside the forwarding stages then
# has no row within reach. Each cell whose centre lies in a fence joins the
# fence's group before legalization.
proc fences_adopt { } {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region != "NULL" } {
      foreach box [$region getBoundaries] {
        lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if { [llength $fences] == 0 } {
    return
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  utl::info FLW 971 "fences: $adopted cells joined the group of the fence they stand in"
}

fences_adopt
